# Final SRAM clock trim and report at both corners

source [file join [file dirname [info script]] sram_clocks.tcl]

set block [ord::get_db_block]

# Read the extracted parasitics into each corner, as sign-off does, so that the fast
# corner's hold is reported on them too
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Trim the SRAM clock gates on the extracted layout. The tree stage aims the pins 3 ps
# early, and the estimate it works from misses the routed arrivals by up to 5 ps either
# way, so a gate that still leads by more than the aim is slowed here. ICGx8DC and
# ICGx6p67DC share one footprint and pin shapes in both threshold voltages, so the swap
# needs no new wiring.
set trim_delays {ICGx8DC_ASAP7_75t_L 0.0 ICGx6p67DC_ASAP7_75t_L 2.8 ICGx8DC_ASAP7_75t_R 11.8}
set trim_aim 35.0
set gates [sram_clock_gates $block]
set around {}
foreach gate $gates {
  lassign [sram_behind_gate $gate] sram
  if {![dict exists $around [$sram getName]]} {
    dict set around [$sram getName] [flops_around_sram $sram]
  }
}
set latencies [flop_latencies core_clk slow]
set trimmed 0
for {set round 1} {$round <= 2} {incr round} {
  set changes 0
  foreach {gate offset} [sram_offsets $gates $around slow $latencies] {
    set current [[$gate getMaster] getName]
    if {![dict exists $trim_delays $current]} continue
    set best $current
    set best_gap [expr {abs($offset - $trim_aim)}]
    dict for {master delay} $trim_delays {
      set gap [expr {abs($offset - ($delay - [dict get $trim_delays $current]) - $trim_aim)}]
      if {$gap < $best_gap - 0.5} {
        set best $master
        set best_gap $gap
      }
    }
    if {$best ne $current} {
      $gate swapMaster [[ord::get_db] findMaster $best]
      incr changes
    }
  }
  if {!$changes} break
  incr trimmed $changes
}
set values [dict values [sram_offsets $gates $around slow $latencies]]
puts [format "sram clocks: %d gate swaps on the extracted layout, SRAM pins %.1f to %.1f ps ahead at the slow corner" \
  $trimmed [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
set ::sram_clock_around $around

# Write the final layout and netlist again with the swapped gates. The flow wrote them
# before this hook, and the GDS is streamed from the DEF after it.
if {$trimmed} {
  write_db $::env(RESULTS_DIR)/6_final.odb
  write_def $::env(RESULTS_DIR)/6_final.def
  write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
}

# Report the tree and the slack
source [file join [file dirname [info script]] clock_report.tcl]
