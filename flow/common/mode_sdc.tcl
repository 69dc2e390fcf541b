# Hand-off constraints of one mode

set platform $::env(PLATFORM_DIR)
set design $::env(VIEW_DESIGN)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)

# Read the slow cell libraries and the macros' slow views
foreach flavour {L R} {
  foreach name [list AO_${flavour}VT_SS_nldm_211120.lib.gz INVBUF_${flavour}VT_SS_nldm_220122.lib.gz \
      OA_${flavour}VT_SS_nldm_211120.lib.gz SEQ_${flavour}VT_SS_nldm_220123.lib \
      SIMPLE_${flavour}VT_SS_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach library $::env(VIEW_MACRO_LIBS) {
  read_liberty $library
}

# Read the routed layout and its slow parasitics
read_db $::env(VIEW_RESULTS)/6_final.odb
read_spef $::env(VIEW_SPEF)

# Read the mode's constraints on the built tree. The port budgets then refer to the
# register clock pin nearest the mean arrival, which the written file names.
set ::clock_tree_built 1
source $::env(VIEW_SDC_FILE)

# Write them out with every sourced file and helper resolved
write_sdc $views/${design}_$mode.sdc
puts "views: $views/${design}_$mode.sdc"
