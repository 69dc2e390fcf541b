# Post-route ECO of the top

# Load the base run's routed top, which ECO_FROM names
source $::env(SCRIPTS_DIR)/load.tcl
set from $::env(ECO_FROM)
foreach suffix {odb sdc} {
  file copy -force $from/6_final.$suffix $::env(RESULTS_DIR)/6_0_routed.$suffix
}
file copy -force $from/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
load_design 6_0_routed.odb 6_0_routed.sdc

set block [ord::get_db_block]
set here [file dirname [info script]]
source [file join $here final_report.tcl]
if {[info exists ::env(TOP_TIMING_TCL)]} {
  source $::env(TOP_TIMING_TCL)
}

# Time on the parasitics that the base run's final report extracted as sign-off does, at
# both corners, so that the repair works toward sign-off's figures
set spef $from/6_final_rcx.spef
if {![file exists $spef]} {
  error "eco: $spef is missing; the base run's final report writes it"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Read the SDC with the tree built, and set the port budgets as sign-off counts them:
# from the register nearest each corner's mean clock arrival, setup from the slow
# corner's late arrival there, hold from the fast corner's early one. Run B22's ECO set
# only the output budgets so, and read a port input register's hold 7.8 ps better than
# sign-off did.
source [file join $here output_budgets.tcl]
read_port_budgets $::env(TOP_SDC_FILE)
apply_port_budgets slow max
apply_port_budgets fast min
proc eco_report {label} {
  foreach {corner kind} {slow max fast min} {
    set path [lindex [find_timing_paths -path_delay $kind -scenes $corner -sort_by_slack] 0]
    puts [format "eco: %s %s %s WNS %.1f ps, TNS %.1f ps, worst at %s" $label $corner \
      [expr {$kind eq "max" ? "setup" : "hold"}] \
      [expr {[sta::worst_slack_cmd $kind] * 1e12}] [expr {[sta::total_negative_slack_cmd $kind] * 1e12}] \
      [get_full_name [get_property $path endpoint]]]
  }
  with_output_to_variable text {report_check_types -max_slew -violators}
  puts "eco: $label transition violators [regexp -all -line {\(VIOLATED\)} $text]"
}
eco_report before

# Record every cell's master and place and every net's pins, to find what the repair
# changes
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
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

# Repair on the global routes of the base run, with the flow's cells and padding
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
remove_fillers
global_route -start_incremental

# Transitions over the limit, then hold against the margin of config.mk. The tree and
# global route stages keep a quarter of each transition limit in hand for the later
# revision; the ECO mends the nets that detailed routing's detours put over the limit
# itself. With the quarter in hand here too, it changed 890 nets of the crowded east strip
# and its route did not close; at no margin it changed 217, and closed (ECO_SLEW_MARGIN
# sets another margin). Setup repair here resized 5,386 cells and added 2,605 on the
# first routed top, most of them in the crowded east strip, whose route then did not
# close. With the response buffers placed by bit beside their pins (run B12), the routed
# top misses setup at a few ends only, so the ECO repairs those too; ECO_REPAIR_SETUP=0
# leaves setup alone.
set slew_margin [expr {[env_var_exists_and_non_empty ECO_SLEW_MARGIN] ? $::env(ECO_SLEW_MARGIN) : 0}]
repair_design -slew_margin $slew_margin

# Size up the buffers on the raw core reset's way to the slices' reset pins. The top times
# that path against the slice's timing view, whose setup at the reset pin holds the
# slice's clock insertion, and read +210 ps there on run B22, while flat timing, which
# adds the slice's input buffer and its synchronizer's setup under the one-period bound,
# read -45.2 ps at u_slice1 behind 827 ps of small buffers from the pin.
set reset_buffers {}
set pending [list [[$block findBTerm rst_n] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} continue
    lappend reset_buffers $inst
    lappend pending [[$inst findITerm Y] getNet]
  }
}
set reset_sized 0
foreach inst $reset_buffers {
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx(2|3|4|5|6f)_ASAP7_75t_(\w)$} $master -> drive flavour]} continue
  replace_cell [$inst getName] BUFx12f_ASAP7_75t_$flavour
  incr reset_sized
}
puts "eco: $reset_sized of [llength $reset_buffers] buffers on the raw core reset sized up"
#
# Setup repair keeps a margin over zero (ECO_SETUP_MARGIN, in ps): this stage times on
# OpenROAD's extraction, but the final report that the route judge reads extracts with
# the flow's own, which read the worst setup 12.7 ps (run B18) and 5.4 ps (run B19) lower;
# repaired to 15 ps on run B20, a read path there still read 2.5 ps short on the flow's
# own extraction and +5.4 ps or more on OpenROAD's.
if {![env_var_equals ECO_REPAIR_SETUP 0]} {
  set ::env(SETUP_SLACK_MARGIN) [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 25}]
  set setup_margin $::env(SETUP_SLACK_MARGIN)

  # First take out the hold buffers on those paths that hold can spare. On run B21 the
  # port input registers were the worst ends (+2.7 ps), behind seven hold buffers of
  # about 40 ps each at the slow corner, and read +51.5 ps of hold at the fast one. A
  # buffer goes where every pin that it drives keeps hold repair's margin and 25 ps more,
  # over the largest such buffer's delay at the fast corner; one buffer a path a round.
  set hold_spare [expr {$::env(HOLD_SLACK_MARGIN) + 25.0}]
  set given_back 0
  for {set round 1} {$round <= 6} {incr round} {
    set names {}
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -slack_max $setup_margin] {
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || ![string match hold* [$inst getName]] || [dict exists $names [$inst getName]]} continue
        set spare 1
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
          set hold [get_property $load slack_min]
          if {![string is double -strict $hold] || $hold < $hold_spare} {
            set spare 0
            break
          }
        }
        if {$spare} {
          dict set names [$inst getName] 1
          break
        }
      }
    }
    if {![dict size $names]} break
    # Time on with the extracted wires of the nets that stay. With every wire estimated
    # from the global route after each round (run B21), this step took out 1,130
    # buffers, hold repair then put one back on the worst port input register, and the
    # routed top read +2.0 ps there; timed so, it takes out 1,082 and reads +8.5 ps
    remove_buffers {*}[dict keys $names]
    incr given_back [dict size $names]
  }
  puts "eco: $given_back hold buffers taken out of paths short of setup"
  repair_timing_helper -setup
}

# Hold repair mended the ends that missed within its first seven passes on a routed top
# (106 buffers), then spent 1,226 more buffers in the east strip on ends that setup kept
# under the margin; ten passes bound it
repair_timing_helper -hold -max_iterations 10

# Pad the ends that hold repair left short, on their own branch, one buffer a round on
# each of their short paths (up to 50 an end) in front of a pin where setup has enough to
# give (below): the end itself, or else the latest cell input on the path that has.
# On the first layout with the pull capture stage, 24 scan inputs in the response buffers
# kept -11.8 ps at the fast corner through hold repair (RSZ-0064), while their flops' data
# run on to the read multiplexer; once those were padded, 8 port input registers read
# -7.1 ps. One port input register, clocked late in its tree, kept -16.5 ps on run B20
# with under 40 ps of setup at its own input, which its longest paths from other ports set.
proc eco_pad_pin {path} {
  set points [get_property $path points]
  for {set index [expr {[llength $points] - 1}]} {$index >= 0} {incr index -1} {
    set pin [get_property [lindex $points $index] pin]
    if {[get_property $pin is_port]} break
    if {[get_property $pin direction] ne "input"} continue
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup >= $::eco_pad_setup} {
      return $pin
    }
  }
  return ""
}
# A pad goes where setup has 40 ps to give, or ECO_PAD_SETUP. With sign-off's port budgets,
# port 2's input register g_ingress[2].u_queue.input_valid read -14.1 ps on run B22 before
# this ECO, on short paths from a dozen address bits through the address check's OR tree; a
# pad (BUFx2) there costs 26 to 34 ps of setup at the slow corner, and pads at pins with
# 31.7 and 32.4 ps took setup to -2.4 ps once extracted.
set ::eco_pad_setup [expr {[env_var_exists_and_non_empty ECO_PAD_SETUP] ? $::env(ECO_PAD_SETUP) : 40.0}]
# The pads aim at 5 ps (ECO_PAD_GOAL): padded only to zero on run B20, that end read
# +0.5 ps on OpenROAD's extraction and -3.0 ps on the flow's own
set ::eco_pad_goal [expr {[env_var_exists_and_non_empty ECO_PAD_GOAL] ? $::env(ECO_PAD_GOAL) : 5}]

# One round of pads on the timing as it stands, without estimating the wires again: on
# run B22's ECO, the global route's estimates of every wire, taken after the first pad,
# read that port input register at +9.2 ps, where the extracted result read -3.0 ps.
# Returns the number of pads and the ends left short for want of setup.
proc eco_pad_round {label} {
  set short {}
  set setup_short {}
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 50 \
      -slack_max $::eco_pad_goal] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} continue
    set name [get_full_name $end]
    set slack [get_property $path slack]
    if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
      dict set ends $name $slack
    }
    set pin [eco_pad_pin $path]
    if {$pin eq ""} {
      dict set setup_short $name 1
      continue
    }
    lappend short $pin
  }
  dict for {name slack} $ends {
    puts [format "eco: %s: %s at %.1f ps%s" $label $name $slack \
      [expr {[dict exists $setup_short $name] ? ", a path with no pin of enough setup" : ""}]]
  }
  set pads 0
  foreach pin [lsort -unique $short] {
    puts [format "eco: %s: pad at %s (setup %.1f ps)" $label [get_full_name $pin] [get_property $pin slack_max]]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name hold_pad -net_name hold_pad
    incr pads
  }
  list $pads [dict keys $setup_short]
}

# Before the first route, pad on the extracted wires of the base and the estimates of the
# repaired nets, one round
lassign [eco_pad_round "pads before the route"] hold_pads setup_short
puts "eco: $hold_pads pad buffers on ends short of hold, [llength $setup_short] left for want of setup slack"

# Give each port that repair left meeting logic a buffer of its own: on run B22, repair
# put two gates on the net of the input resp0_ready beside its port buffer
source [file join $here .. common port_buffers.tcl]
set port_buffers [buffer_port_nets BUFx4f_ASAP7_75t_L]

# Snapshots of each cell's master, place and status, and of each net's pins
proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
  return $cells
}
proc eco_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [net_pins $net]
  }
  return $nets
}

# Place the new and resized cells only: every other cell is locked where it stands
proc eco_place {cells} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} continue
    lassign [dict get $cells $name] master x y status
    if {$status eq "PLACED" && $master eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
}

# The cells added, resized or moved since a snapshot, as {name added|resized|moved}
proc eco_changed {cells} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      dict set changed $name added
      continue
    }
    lassign [dict get $cells $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
      dict set changed $name resized
    } elseif {[list $x $y] ne [$inst getLocation]} {
      dict set changed $name moved
    }
  }
  return $changed
}

# Destroy the wires of every net whose pins changed or whose cells moved or changed, and
# return their count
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

# Return the router's markers in its last report
proc eco_markers {} {
  set report [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
  set text [read $report]
  close $report
  regexp -all -line {^violation type:} $text
}

# Route the touched nets again between the kept wires, and while markers stay, route
# again from the wires as they stand: a call ends where its count stops falling, and a
# further call goes on from there. Taking the marked nets' wires out before the next call
# raised 3,307 markers to 8,043 on one trial.
proc eco_route {} {
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$route_args
  set markers [eco_markers]
  for {set retry 1} {$markers > 0 && $retry <= 3} {incr retry} {
    puts "eco: $markers router markers; route again, call $retry"
    detailed_route {*}$route_args
    set markers [eco_markers]
  }
  return $markers
}

eco_place $cells_before
set changed [eco_changed $cells_before]
set touched [eco_unwire $nets_before $changed]
set counts [dict create added 0 resized 0 moved 0]
dict for {name kind} $changed {
  dict incr counts $kind
}
set removed 0
dict for {name record} $cells_before {
  if {[lindex $record 0] ni $::env(FILL_CELLS) && [$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: [dict get $counts added] cells added, [dict get $counts resized] resized, $removed removed, [dict get $counts moved] moved; $touched nets to route again"
set markers [eco_route]
puts "eco: $markers router markers after the route"

# Extraction rounds (ECO_EXTRACT_ROUNDS, none unless set): extract the routed result with
# OpenROAD's extractor, as sign-off does, and where an end reads under the pads' goal, pad
# it again on those wires and route the changes. Each round pads once a path.
proc eco_extract {round} {
  set def $::env(RESULTS_DIR)/6_0_eco_round$round.def
  set spef $::env(RESULTS_DIR)/6_0_eco_round$round.spef
  write_def $def
  set extractor [expr {[info exists ::env(EXTRACT_EXE)] ? $::env(EXTRACT_EXE) : "openroad"}]
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
    $extractor -no_splash -no_init -threads $::env(NUM_CORES) -exit \
    [file join $::eco_here .. common extract.tcl] > $::env(LOG_DIR)/6_0_eco_extract$round.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  apply_port_budgets slow max
  apply_port_budgets fast min
  file delete $def
}
set ::eco_here $here
set extract_rounds [expr {[env_var_exists_and_non_empty ECO_EXTRACT_ROUNDS] ? $::env(ECO_EXTRACT_ROUNDS) : 0}]
for {set round 1} {$round <= $extract_rounds && $markers == 0} {incr round} {
  eco_extract $round
  eco_report "extracted, round $round"
  set cells_round [eco_cells]
  set nets_round [eco_nets]
  global_route -start_incremental
  lassign [eco_pad_round "round $round"] pads setup_short
  if {!$pads} {
    global_route -end_incremental
    break
  }
  incr hold_pads $pads
  buffer_port_nets BUFx4f_ASAP7_75t_L
  eco_place $cells_round
  incr touched [eco_unwire $nets_round [eco_changed $cells_round]]
  set markers [eco_route]
  puts "eco: round $round: $pads pads, $markers router markers after the route"
}
puts "eco: $hold_pads pad buffers in all, [llength $setup_short] ends left short for want of setup slack"

# Count the router's markers under the key of the flow's route stage, so that the route
# judge reads this stage as it reads the flow's
set metrics [open $::env(LOG_DIR)/6_0_eco.json w]
puts $metrics "{\"detailedroute__route__drc_errors\": $markers}"
close $metrics
puts "eco: $markers router markers after the route"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the fill stage of this variant; its final report extracts and times the result
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
if {$markers > 0} {
  error "eco: the route did not close ($markers router markers); the database is written for a look"
}
