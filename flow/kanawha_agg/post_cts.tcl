# Constraints and repair after the tree

# Time as sign-off does: the timer's own settings, and the ports against the built tree
# with the output budgets counted from their reference pins' late arrival for setup and
# early arrival for hold. The flow's own SDC variable is gone by now.
set here [file dirname [info script]]
if {[info exists ::env(TOP_TIMING_TCL)]} {
  source $::env(TOP_TIMING_TCL)
}
estimate_parasitics -placement
source [file join $here output_budgets.tcl]
read_output_budgets $::env(TOP_SDC_FILE)
apply_output_budgets slow max
apply_output_budgets fast min
estimate_parasitics -placement

# Bring the ingress SRAM clock pins ahead of their flops
source [file join $here sram_clocks.tcl]

# Repair transitions with a quarter of the limit in hand, for the later revision
repair_design -slew_margin 25

# Repair setup, then hold against the margin of config.mk
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the repaired cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join $here clock_report.tcl]
