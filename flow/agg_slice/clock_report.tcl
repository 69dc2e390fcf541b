# Slice timing and clock report

source [file join [file dirname [info script]] sram_clocks.tcl]

set block [ord::get_db_block]

# Report the worst slack of each corner and the totals
foreach corner {slow fast} {
  puts "report: $corner corner"
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Report the register latencies of each clock
foreach clock {core_clk ring_clk} {
  foreach corner {slow fast} {
    set values [dict values [flop_latencies $clock $corner]]
    puts [format "report: %s %s latency %.1f to %.1f ps, mean %.1f ps, %d flops" $clock $corner \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
  }
}
report_clock_skew -setup
report_clock_skew -hold

# Report how far the SRAM clock pins run ahead of the flops around them
set gates [sram_clock_gates $block]
if {![info exists ::sram_clock_around]} {
  set ::sram_clock_around {}
  foreach gate $gates {
    lassign [sram_behind_gate $gate] sram
    if {![dict exists $::sram_clock_around [$sram getName]]} {
      dict set ::sram_clock_around [$sram getName] [flops_around_sram $sram]
    }
  }
}
foreach corner {slow fast} {
  set values [dict values [report_sram_offsets $gates $::sram_clock_around $corner]]
  puts [format "report: SRAM clock pins %.1f to %.1f ps ahead of their flops at the %s corner, %d pins" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $corner [llength $values]]
}

# Report the slowest clock edge at a register or SRAM, and the data pins over 75 ps
set clock_slew 0.0
foreach pin [all_registers -clock_pins] {
  set clock_slew [expr {max($clock_slew, [get_property $pin slew_max_rise])}]
}
set over 0
set data_slew 0.0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max_rise]
  if {$slew eq ""} continue
  set data_slew [expr {max($data_slew, $slew)}]
  if {$slew > 75.0} {
    incr over
  }
}
puts [format "report: slowest edge %.1f ps at a register or SRAM clock pin, %.1f ps at any input pin, %d input pins over 75 ps" \
  $clock_slew $data_slew $over]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report the cells, and the hold buffers' share of the cell area
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "report: %d cells of %.0f um2, %d hold buffers of %.1f um2 (%.2f%% of the cell area)" \
  $cells $cell_area $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}]]
