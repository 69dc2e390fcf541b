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
source $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]

# Read the base layout's extracted parasitics into both corners
foreach corner {slow fast} {
  read_spef -corner $corner $from/6_final.spef
}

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

# Repair setup at the slow corner where the level asks for it
if {$::env(ECO_REPAIR_SETUP)} {
  repair_timing -setup -setup_margin 0 -verbose {*}$::env(ECO_SETUP_OPTIONS)
  eco_report "after setup repair"
}

# Repair hold at the fast corner, keeping setup slack
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) \
  -verbose {*}$::env(ECO_HOLD_OPTIONS)
eco_report "after hold repair"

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
  return $markers
}

eco_place $cells_before
set touched [eco_unwire $nets_before [eco_changed $cells_before]]
set markers [eco_route]
puts "eco: $markers router markers after the route"

# Extract the routed result with OpenROAD's extractor, which sign-off runs, and mend the
# data pins that it reads over 75 ps in further rounds (ECO_SLEW_ROUNDS, none unless set):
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
}
set slew_rounds [expr {[env_var_exists_and_non_empty ECO_SLEW_ROUNDS] ? $::env(ECO_SLEW_ROUNDS) : 0}]
for {set round 1} {$round <= $slew_rounds && $markers == 0} {incr round} {
  eco_extract $round
  eco_report "extracted, round $round"
  with_output_to_variable text {report_check_types -max_slew -violators -digits 2}
  if {![regexp -all -line {^\S+\s+75\.00\s} $text]} break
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
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  eco_report "after transition repair, round $round"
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
