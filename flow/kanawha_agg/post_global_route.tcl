# Transition repair and report after global route

# Repair the transitions that timing repair left over the margin, and route the
# changed nets again
global_route -start_incremental
repair_design -slew_margin 25
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Repair the nets that run over the keep-out, the SRAMs and the slices
source [file join [file dirname [info script]] blockage_repair.tcl]

source [file join [file dirname [info script]] clock_report.tcl]
