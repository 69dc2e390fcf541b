# Constraints and repair after the tree

# Time the ports against the built tree; the flow's own SDC variable is gone by now
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Bring the ingress SRAM clock pins ahead of their flops
source [file join [file dirname [info script]] sram_clocks.tcl]

# Repair transitions with a quarter of the limit in hand, for the later revision
repair_design -slew_margin 25

# Repair setup, then hold against the margin of config.mk
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the repaired cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_report.tcl]
