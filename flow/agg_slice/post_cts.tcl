# SRAM clocks, constraints and repair after the tree

source [file join [file dirname [info script]] sram_clocks.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Find the root of the SRAM distribution, its gates and the flops around each SRAM
set root [$block findInst sram_clock_root]
set gates [gates_behind $root]
set around {}
foreach gate $gates {
  lassign [sram_behind_gate $gate] sram
  if {![dict exists $around [$sram getName]]} {
    dict set around [$sram getName] [flops_around_sram $sram]
  }
}

# Move the root buffer of each tree to its clock pin. The builder leaves it 30 um in,
# and that wire gives the port, driven as the constraints drive it, an edge of 50 ps.
foreach port {core_clk ring_clk} {
  set bterm [$block findBTerm $port]
  lassign [inst_middle $bterm] pin_x pin_y
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $pin_y
    }
  }
}

# Hang the SRAM distribution on the clock pin's own net, the earliest point of the tree
set clock_bterm [$block findBTerm core_clk]
set clock_net [$clock_bterm getNet]
[$root findITerm A] connect $clock_net
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read the pins as extraction will. The placement estimate reads the SRAM distribution's
# long nets slower than extraction of the routed slice does (the upper half's by up to
# 13 ps), and the register tree in the crowded middle columns faster (by up to 10 ps).
# The tree stage has nothing better, so each branch's gates count with the difference
# that routed slices of this floorplan and grid showed at the slow corner, the mean of
# the last two, keyed by column and half (0 for banks 0 and 1). Measure it again after a
# change of floorplan, grid or distribution.
set extraction_allowance {
  {0 0} 4.7 {1 0} 5.0 {2 0} 7.3 {3 0} 10.3 {4 0} 9.9 {5 0} 10.6 {6 0} 3.5 {7 0} 3.1 {8 0} 2.1 {9 0} 1.8
  {0 1} 14.1 {1 1} 13.8 {2 1} 16.8 {3 1} 17.0 {4 1} 19.4 {5 1} 20.7 {6 1} 13.0 {7 1} 10.6 {8 1} 9.9 {9 1} 10.6
}
proc extracted_offsets {gates around latencies allowance} {
  set offsets {}
  foreach {gate offset} [sram_offsets $gates $around slow $latencies] {
    lassign [sram_behind_gate $gate] sram
    lassign [sram_column_of [$sram getName]] column bank
    lappend offsets $gate [expr {$offset + [dict get $allowance [list $column [expr {$bank / 2}]]]}]
  }
  return $offsets
}

# Delay the register tree behind the clock pin until the latest SRAM pin leads its flops
# by the floor of the window. The aim is 3 ps over the middle of the 30 to 40 ps window,
# since the final report trims mostly by slowing a gate down. The upper banks stand up to 150 um from the clock pin, and
# their six stages take as long as the register tree's eight, so without this they
# arrive with the flops or after them.
set offset_aim 38.0
set offset_floor 36.0
set delay_master [$db findMaster BUFx12f_ASAP7_75t_L]
set latencies [flop_latencies core_clk slow]
set offsets [dict values [extracted_offsets $gates $around $latencies $extraction_allowance]]
set stages 0
while {[tcl::mathfunc::min {*}$offsets] < $offset_floor} {
  if {[incr stages] > 8} {
    error "sram clocks: the SRAM pins still trail after 8 delay stages"
  }
  set delay [clock_buffer $block $delay_master clock_delay_$stages {*}[inst_middle $clock_bterm]]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] ne $root} {
      $iterm disconnect
      $iterm connect [[$delay findITerm Y] getNet]
    }
  }
  [$delay findITerm A] connect $clock_net
  estimate_parasitics -placement
  set latencies [flop_latencies core_clk slow]
  set offsets [dict values [extracted_offsets $gates $around $latencies $extraction_allowance]]
}
puts [format "sram clocks: register tree delayed by %d stages, SRAM pins %.1f to %.1f ps ahead as extracted" \
  $stages [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# Slow the early parts of the distribution down to the aim, from the trunks to the gates.
# A part gets a pad buffer in front while its earliest pin leads the aim by more than a
# pad's delay, which is measured on the pads as they go in. Each part then takes a size
# or threshold voltage whose delay, in the tables below, takes out the rest. The
# tables were measured at the slow corner on the first tree of this floorplan, and hold
# only the masters that keep the clock edge at a gate or SRAM pin under 43 ps.
set pad_master BUFx4_ASAP7_75t_L
set pad_delay 20.0
set tolerance 2.5
set branch_delays {
  BUFx16f_ASAP7_75t_L -2.5 BUFx24_ASAP7_75t_L 0.0 BUFx16f_ASAP7_75t_R 7.2 BUFx24_ASAP7_75t_R 10.0
}
set gate_delays {ICGx8DC_ASAP7_75t_L 0.0 ICGx6p67DC_ASAP7_75t_L 2.8 ICGx8DC_ASAP7_75t_R 11.8}
set trunk_delays {BUFx24_ASAP7_75t_L 0.0 BUFx24_ASAP7_75t_R 10.0}

set pads 0
set resized 0
foreach level {trunk hub branch gate} {
  if {$level eq "gate"} {
    set parts $gates
    set table $gate_delays
  } else {
    set parts [lmap inst [$block getInsts] {
      if {![string match sram_clock_${level}_* [$inst getName]]} continue
      set inst
    }]
    set table [expr {$level eq "branch" ? $branch_delays : $trunk_delays}]
  }
  for {set round 1} {$round <= 4} {incr round} {
    set offsets [extracted_offsets $gates $around $latencies $extraction_allowance]
    set padded {}
    set changes 0
    foreach part $parts {
      set lead [tcl::mathfunc::min {*}[lmap gate [gates_at $part] {dict get $offsets $gate}]]
      set excess [expr {$lead - $offset_aim}]
      if {$excess > $pad_delay + $tolerance} {
        clock_pad $block $part $pad_master sram_clock_pad_[incr pads]
        dict set padded $part $lead
        incr changes
      } elseif {[clock_resize $part $table $excess $tolerance]} {
        incr resized
        incr changes
      }
    }
    if {!$changes} break
    estimate_parasitics -placement

    # Take the pad delay from the pads of this round
    if {[dict size $padded]} {
      set offsets [extracted_offsets $gates $around $latencies $extraction_allowance]
      set taken [lmap {part lead} $padded {
        expr {$lead - [tcl::mathfunc::min {*}[lmap gate [gates_at $part] {dict get $offsets $gate}]]}
      }]
      set pad_delay [expr {[tcl::mathop::+ {*}$taken] / [llength $taken]}]
    }
  }
  set values [dict values [extracted_offsets $gates $around $latencies $extraction_allowance]]
  puts [format "sram clocks: %s level done, SRAM pins %.1f to %.1f ps ahead as extracted, pad delay %.1f ps" \
    $level [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $pad_delay]
}
set offsets [dict values [sram_offsets $gates $around slow $latencies]]
puts [format "sram clocks: %d pads and %d resizes, SRAM pins %.1f to %.1f ps ahead at the slow corner as estimated" \
  $pads $resized [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
set ::sram_clock_around $around

# Time the ports against the built tree. The constraints take the mean clock arrival
# once ::clock_tree_built is set; the flow's own SDC variable is gone at this stage.
set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair transitions to 70 ps. Extraction after routing raised a few edges by 1 ps over
# the 75 ps that the later revision allows.
repair_design -slew_margin 30

# Repair setup, then hold against the margin of config.mk
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the repaired cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the slack
source [file join [file dirname [info script]] clock_report.tcl]
