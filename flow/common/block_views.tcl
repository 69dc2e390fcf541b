# Hand-off views of one corner

set platform $::env(PLATFORM_DIR)
set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set results $::env(VIEW_RESULTS)
set views $::env(VIEW_DIR)

# Read the cell libraries of this corner alone, then the macros' views of the same corner.
# With several corners loaded, the fast view takes the slow clock-to-output and hides
# hold misses at the next level up.
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {L R} {
  foreach name [list AO_${flavour}VT_${tag}_nldm_211120.lib.gz INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz \
      OA_${flavour}VT_${tag}_nldm_211120.lib.gz SEQ_${flavour}VT_${tag}_nldm_220123.lib \
      SIMPLE_${flavour}VT_${tag}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach library $::env(VIEW_MACRO_LIBS) {
  read_liberty $library
}

# Read the routed layout
read_db $results/6_final.odb

# Extract the parasitics and write them under this corner's name. The kit has one set of
# extraction rules, so every corner gets the same wires and differs by its cells.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
puts "views: $views/${design}_$corner.spef"

# Read the views' constraints, which leave out the inputs' driving cells
set ::clock_tree_built 1
source $::env(VIEW_SDC_FILE)

# Time the built tree from the clock pins, with no source latency in the model
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing view
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "views: $views/${design}_$corner.lib"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: $views/$design.lef"
}
