# Top synthesis

# Read the arguments: OUT_DIR SLICE_LIB SOURCES.., from the repository root
set out_dir [lindex $argv 0]
set slice_lib [lindex $argv 1]
set sources [lrange $argv 2 end]
set top kanawha_agg
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# Read the slow corner, LVT and RVT, macros last
set flavours {LVT RVT}
set libs {}
foreach flavour $flavours {
  lappend libs \
    $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}
lappend libs $lib_dir/fakeregfile_64x64.lib $slice_lib

# Bar the weak sizes, the scan flops and clock gates (placed later or by the RTL), and the
# flops that have no scan twin of the same polarity
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}
read_liberty -dont_use $barred {*}$libs

# Read the wires of the process
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_64x64.lef
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Tie each constant pin on its own, since placement shares tie cells by place
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Build the response buffers (15 entries of 656 bits a port) from flops
set_memory_limit 16384

# Read the design with the slice as a hardened block
read_rtl -top $top -blackbox agg_slice {*}$sources
read_sdc -read_dir /opt/signoff -read_dir constraints/kanawha_agg constraints/kanawha_agg/func.sdc

# Keep every clock gate of the RTL, also those that are always open in some mode
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Synthesize for area beside the clock. The pull capture stage took the balanced build
# to 104,837 cells, 163 under sign-off's size ceiling of 105,000; the area goal gave
# 103,251 cells of the same area, with the clock met by the estimate.
synthesize -goal area

# Report cells and slack
report_cell_usage > $out_dir/cells.txt
report_results
report_results > $out_dir/results.txt
report_worst_slack -max > $out_dir/slack.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt

# Write the netlist
write_netlist $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"
