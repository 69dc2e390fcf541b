# Final report at both corners

# Read the extracted parasitics into each corner, as sign-off does, so that the fast
# corner's hold is reported on them too
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source [file join [file dirname [info script]] clock_report.tcl]
