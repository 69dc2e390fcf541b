# Revision B0 ECO on a routed level

source $::env(SCRIPTS_DIR)/load.tcl
set ::eco_dir [file dirname [file normalize [info script]]]
source [file join $::eco_dir .. scripts clock_net_pins.tcl]

# Start from the routed base layout, timed with the B0 constraints
set from $::env(ECO_FROM)
foreach suffix {odb sdc} {
  file copy -force $from/6_final.$suffix $::env(RESULTS_DIR)/6_0_routed.$suffix
}
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
if {[env_var_exists_and_non_empty ECO_PORT_BUDGETS]} {
  source $::env(ECO_PORT_BUDGETS)
  read_port_budgets $::env(ECO_SDC_FILE)
} else {
  source $::env(ECO_SDC_FILE)
}
set_propagated_clock [all_clocks]

# Read the base layout's extracted parasitics into both corners
foreach corner {slow fast} {
  read_spef -corner $corner $from/6_final.spef
}

# Where the level names its port budget procedures (ECO_PORT_BUDGETS), set the port
# budgets as sign-off counts them: from the register nearest each corner's mean clock
# arrival, setup from the slow corner's late arrival there and hold from the fast
# corner's early one. The SDC's own reference pin, chosen with both corners loaded, read
# a port input register's hold 7.8 ps better than sign-off on the top of run B22.
proc eco_port_budgets {} {
  if {![env_var_exists_and_non_empty ECO_PORT_BUDGETS]} return
  set ::port_reference_pins {}
  apply_port_budgets slow max
  apply_port_budgets fast min
}
eco_port_budgets

# Report setup at the slow corner, hold at both, and the pins over their transition
# limits: data pins over 75 ps from the limit report, and clock pins over 50 ps at the
# slow corner, every pin of the clock networks counted as the clock net check counts
# them. Note that this session times the base layout's own parasitics, on which clock
# pins can read faster than on sign-off's extraction, so the clock net check on
# sign-off's extraction is the one that judges.
proc eco_report {label} {
  foreach {corner kind check} {slow max setup slow min hold fast min hold} {
    set path [lindex [find_timing_paths -path_delay $kind -scenes $corner -sort_by_slack] 0]
    puts [format "eco: %s %s %s WNS %.1f ps at %s" $label $corner $check [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  puts [format "eco: %s setup TNS %.1f ps, hold TNS %.1f ps" $label \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  with_output_to_variable text {report_check_types -max_slew -violators -digits 2}
  set data [regexp -all -line {^\S+\s+75\.00\s} $text]
  set clock [clock_pins_over 50.0 slow]
  puts "eco: $label $data data pins over 75 ps, $clock clock pins over 50 ps"
}
eco_report before

# Record each cell's master and place, and each net's pins. Cells are counted as
# sign-off counts placed cells, without fill, decap, taps and macros.
proc is_counted {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  foreach pattern {FILLER* DECAP* TAPCELL*} {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  return 1
}
set cells_before {}
set start_cells 0
foreach inst [$block getInsts] {
  if {![is_counted $inst]} continue
  set master [[$inst getMaster] getName]
  dict set cells_before [$inst getName] [list $master {*}[$inst getLocation]]
  incr start_cells
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}
puts "eco: $start_cells cells at the start"

# Open the global routes and free the fill sites
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
remove_fillers
global_route -start_incremental

# Repair transitions with a margin under the 75 ps limit, since wires of new and
# resized cells are estimated here and read longer once extracted
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
eco_report "after transition repair"

# Repair setup at the slow corner where the level asks for it, to a margin over zero
# where it sets one (ECO_SETUP_MARGIN, in ps)
set ::eco_setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 0}]
if {$::env(ECO_REPAIR_SETUP)} {
  repair_timing -setup -setup_margin $::eco_setup_margin -verbose {*}$::env(ECO_SETUP_OPTIONS)
  eco_report "after setup repair"
}

# Repair hold at the fast corner, keeping setup slack
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) \
  -verbose {*}$::env(ECO_HOLD_OPTIONS)
eco_report "after hold repair"

# Pad the ends that hold repair left short (ECO_HOLD_PAD_ROUNDS, none unless set), one
# buffer a round on each of their short paths, in front of a pin where setup has 40 ps
# to give (ECO_PAD_SETUP): the end itself, or else the latest cell input on the path
# that has. On run
# B22 the port input register g_ingress[2].u_queue.input_valid kept -5.0 ps at the fast
# corner through hold repair (RSZ-0064), with 22 ps of setup at its own input, and its
# short paths come from 20 or more port bits through an OR tree, so a pad on only the
# shortest path of each round took six rounds to gain 3.7 ps.
proc eco_pad_pin {path} {
  set points [get_property $path points]
  set small {}
  for {set index [expr {[llength $points] - 1}]} {$index >= 0} {incr index -1} {
    set pin [get_property [lindex $points $index] pin]
    if {[get_property $pin is_port]} break
    if {[get_property $pin direction] ne "input"} continue
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup]} continue
    if {$setup >= $::eco_pad_setup} {
      return [list $pin BUFx2_ASAP7_75t_R]
    }
    if {![llength $small] && $::eco_pad_small_cell ne "" && $setup >= $::eco_pad_small_setup} {
      set small [list $pin $::eco_pad_small_cell]
    }
  }
  return $small
}
set ::eco_pad_setup [expr {[env_var_exists_and_non_empty ECO_PAD_SETUP] ? $::env(ECO_PAD_SETUP) : 40.0}]
# Where no pin on a short path has that much setup, a level may name a smaller pad
# (ECO_PAD_SMALL_CELL) for the latest pin with ECO_PAD_SMALL_SETUP to give
set ::eco_pad_small_cell [expr {[env_var_exists_and_non_empty ECO_PAD_SMALL_CELL] ? $::env(ECO_PAD_SMALL_CELL) : ""}]
set ::eco_pad_small_setup [expr {[env_var_exists_and_non_empty ECO_PAD_SMALL_SETUP] ? $::env(ECO_PAD_SMALL_SETUP) : 40.0}]
proc eco_hold_pads {label} {
  set rounds [expr {[env_var_exists_and_non_empty ECO_HOLD_PAD_ROUNDS] ? $::env(ECO_HOLD_PAD_ROUNDS) : 0}]
  set goal [expr {[env_var_exists_and_non_empty ECO_PAD_GOAL] ? $::env(ECO_PAD_GOAL) : 5}]
  set pads 0
  set setup_short {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set short {}
    set setup_short {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 50 \
        -slack_max $goal] {
      set end [get_property $path endpoint]
      if {[get_property $end is_port]} continue
      set pad [eco_pad_pin $path]
      if {![llength $pad]} {
        dict set setup_short [get_full_name $end] 1
        continue
      }
      lassign $pad pin cell
      if {![dict exists $short $pin]} {
        dict set short $pin $cell
      }
    }
    if {![dict size $short]} break
    dict for {pin cell} $short {
      if {$cell ne "BUFx2_ASAP7_75t_R"} {
        puts [format "eco: %s pad %s at %s (setup %.1f ps)" $label $cell [get_full_name $pin] [get_property $pin slack_max]]
      }
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_pad -net_name hold_pad
      incr pads
    }
  }
  puts "eco: $label $pads pad buffers on ends short of hold, [dict size $setup_short] left for want of setup slack"
  if {$pads} {
    eco_report "after hold pads"
  }
  return $pads
}
eco_hold_pads "after hold repair"

# Give each port that repair left meeting logic a buffer of its own, where the level names
# a buffer for it (ECO_PORT_BUFFER_CELL): on the top of run B22, repair put two gates on
# the net of the input resp0_ready beside its port buffer
proc eco_port_buffers {} {
  if {![env_var_exists_and_non_empty ECO_PORT_BUFFER_CELL]} return
  buffer_port_nets $::env(ECO_PORT_BUFFER_CELL)
}
source [file join $::eco_dir .. flow common port_buffers.tcl]
eco_port_buffers

# Place the new and resized cells only, with every cell unchanged since the snapshot
# locked in place
proc eco_place {snapshot} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[is_counted $inst]} {
      if {![dict exists $snapshot $name]} continue
      if {[lindex [dict get $snapshot $name] 0] ne [[$inst getMaster] getName]} continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Return the cells added, resized or moved since a snapshot
proc eco_changed {snapshot} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_counted $inst]} continue
    set name [$inst getName]
    if {![dict exists $snapshot $name]} {
      dict set changed $name added
      continue
    }
    lassign [dict get $snapshot $name] master_before x y
    if {[[$inst getMaster] getName] ne $master_before} {
      dict set changed $name resized
    } elseif {[list $x $y] ne [$inst getLocation]} {
      dict set changed $name moved
    }
  }
  return $changed
}

# Destroy the wires of each net whose pins changed since a snapshot or that reaches a
# changed cell, and return their count
proc eco_unwire {nets changed} {
  set touched 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set redo [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {$redo} break
      set redo [dict exists $changed [[$iterm getInst] getName]]
    }
    if {!$redo} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  return $touched
}

# Count the markers in the router's last report
proc eco_markers {report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  regexp -all -line {^violation type:} $text
}

# Route the touched nets between the kept wires, and route again from the wires as they
# stand while markers remain
proc eco_route {} {
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
  set route_args [list -output_drc $drc_report -verbose 1]
  detailed_route {*}$route_args
  set markers [eco_markers $drc_report]
  for {set retry 1} {$markers > 0 && $retry <= 3} {incr retry} {
    puts "eco: $markers router markers; routing again, call $retry"
    detailed_route {*}$route_args
    set markers [eco_markers $drc_report]
  }

  # Where markers remain, take up every net's wires and route the whole level afresh on
  # its guides (ECO_FULL_ROUTE, off unless set). On run B22 the routing calls from the
  # wires as they stood left 215 to 383 markers in the east strip's middle, and taking
  # up only the nets at the markers left more (790), while the base route, from no
  # wires, had closed there.
  if {$markers > 0 && [env_var_exists_and_non_empty ECO_FULL_ROUTE] && $::env(ECO_FULL_ROUTE)} {
    set taken 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
      }
    }
    puts "eco: $markers router markers; the wires of all $taken nets taken up and routed again"
    detailed_route {*}$route_args
    set markers [eco_markers $drc_report]
  }
  return $markers
}

eco_place $cells_before
set touched [eco_unwire $nets_before [eco_changed $cells_before]]
set markers [eco_route]
puts "eco: $markers router markers after the route"

# Extract the routed result with OpenROAD's extractor, which sign-off runs, and mend the
# data pins that it reads over 75 ps, and pad the ends that it reads short of hold where
# pads are set, in further rounds (ECO_SLEW_ROUNDS, none unless set):
# wires of new and resized cells are estimated above, and on the top of run B21 sign-off
# read 23 such pins over the limit (up to 141 ps) where the ECO had estimated none
proc eco_extract {round} {
  set def $::env(RESULTS_DIR)/6_0_eco_round$round.def
  set spef $::env(RESULTS_DIR)/6_0_eco_round$round.spef
  write_def $def
  set extractor [expr {[info exists ::env(EXTRACT_EXE)] ? $::env(EXTRACT_EXE) : "openroad"}]
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
    $extractor -no_splash -no_init -threads $::env(NUM_CORES) -exit \
    [file join $::eco_dir .. flow common extract.tcl] > $::env(LOG_DIR)/6_0_eco_extract$round.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  eco_port_budgets
}
set slew_rounds [expr {[env_var_exists_and_non_empty ECO_SLEW_ROUNDS] ? $::env(ECO_SLEW_ROUNDS) : 0}]
set pad_rounds [expr {[env_var_exists_and_non_empty ECO_HOLD_PAD_ROUNDS] ? $::env(ECO_HOLD_PAD_ROUNDS) : 0}]
for {set round 1} {$round <= $slew_rounds && $markers == 0} {incr round} {
  eco_extract $round
  eco_report "extracted, round $round"
  with_output_to_variable text {report_check_types -max_slew -violators -digits 2}
  set slew_over [regexp -all -line {^\S+\s+75\.00\s} $text]
  set hold_short [llength [find_timing_paths -path_delay min -group_path_count 1 -slack_max 0]]
  if {!$slew_over && !($hold_short && $pad_rounds)} break
  set cells_round {}
  foreach inst [$block getInsts] {
    if {[is_counted $inst]} {
      dict set cells_round [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  set nets_round {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets_round [$net getName] [net_pins $net]
    }
  }
  global_route -start_incremental
  if {$slew_over} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
    eco_report "after transition repair, round $round"
  }

  # Repair setup again where the level asks for it: on run B22 the first round's
  # transition repair took setup from +12.2 to -6.0 ps at a response buffer entry
  if {$::env(ECO_REPAIR_SETUP)} {
    repair_timing -setup -setup_margin $::eco_setup_margin -verbose {*}$::env(ECO_SETUP_OPTIONS)
    eco_report "after setup repair, round $round"
  }
  eco_hold_pads "round $round"
  eco_port_buffers
  eco_place $cells_round
  incr touched [eco_unwire $nets_round [eco_changed $cells_round]]
  set markers [eco_route]
  puts "eco: $markers router markers after the route of round $round"
}

# Count added, resized, moved and removed cells against the routed base
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  if {![is_counted $inst]} continue
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] master_before x y
  if {[[$inst getMaster] getName] ne $master_before} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
dict for {name record} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts [format "eco: %d cells added (%.2f%%), %d resized, %d moved (%.2f%%), %d removed; %d nets to route again" \
  $added [expr {100.0 * $added / $start_cells}] $resized $moved [expr {100.0 * $moved / $start_cells}] \
  $removed $touched]

# Record the counts under the route stage's key for markers, so that the route
# judge reads this stage as it reads the flow's
set metrics [open $::env(LOG_DIR)/6_0_eco.json w]
puts $metrics [format {{"detailedroute__route__drc_errors": %d, "eco__cells__start": %d, "eco__cells__added": %d, "eco__cells__resized": %d, "eco__cells__moved": %d, "eco__cells__removed": %d, "eco__nets__rerouted": %d}} \
  $markers $start_cells $added $resized $moved $removed $touched]
close $metrics

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the fill stage of this variant with the B0 constraints; its final report
# extracts and times the result
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
# A route that did not close still goes on to its final report and GDS; the route judge
# (top-b0-route-check, slice-b0-route-check) reads its markers against signoff/pending
if {$markers > 0} {
  puts "eco: the route did not close ($markers router markers)"
}
