# Clock trunk and tree set-up

set hook_dir [file dirname [info script]]
source $hook_dir/clock_trunk.tcl

# Legalize the trunk and keep it as placed. The tree builder starts from the pin, passes
# the untouchable trunk and builds from the root's net down, through every clock gate.
detailed_placement
check_placement
foreach inst [$block getInsts] {
  if {![string match core_clock_* [$inst getName]]} continue
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm A] getNet] getName]]
}

# Price the tree's wires on M5, where its trunks run
set_wire_rc -clock -layer M5

# Build the tree for clock edges of 40 ps, as in the slice
set_max_transition -clock_path 40 [all_clocks]
