# Slice timing view and abstract

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set results $::env(VIEW_RESULTS)
set views $::env(VIEW_DIR)

# Read the libraries of this corner alone. With both corners loaded, the fast view takes
# the slow clock-to-output and hides hold misses at the top.
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {L R} {
  foreach name [list AO_${flavour}VT_${tag}_nldm_211120.lib.gz INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz \
      OA_${flavour}VT_${tag}_nldm_211120.lib.gz SEQ_${flavour}VT_${tag}_nldm_220123.lib \
      SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Read the routed slice and its parasitics
read_db $results/6_final.odb
read_spef $results/6_final.spef

# Read the views' constraints, the functional ones without the inputs' drivers
set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)

# Time the built tree from the clock pins, with no source latency in the model
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing view
write_timing_model -library_name agg_slice_$corner -cell_name agg_slice $views/agg_slice_$corner.lib
puts "views: $views/agg_slice_$corner.lib"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/agg_slice.lef
  puts "views: $views/agg_slice.lef"
}
