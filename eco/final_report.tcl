# B0 final report at both corners

# Read the extracted parasitics into each corner, as sign-off does
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report slack, clocks and transitions with the level's own report
source $::env(ECO_CLOCK_REPORT)
