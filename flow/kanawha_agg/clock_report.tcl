# Top timing and clock report

set block [ord::get_db_block]

# Return the mean of a clock's early and late arrival at a pin
proc pin_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "report: no arrival of $clock at [get_full_name $pin] in $corner"
  }
  expr {($early + $late) / 2.0}
}

# Report the worst slack of each corner and the totals
foreach corner {slow fast} {
  puts "report: $corner corner"
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Report the register latencies of each clock and the slice clock pins' arrivals
foreach clock {core_clk ring_clk} {
  foreach corner {slow fast} {
    set values {}
    foreach pin [all_registers -clock_pins -clock $clock] {
      if {[string match u_slice* [get_full_name $pin]]} continue
      lappend values [pin_arrival $pin $clock $corner]
    }
    puts [format "report: %s %s top register latency %.1f to %.1f ps, mean %.1f ps, %d pins" $clock $corner \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
    set slices {}
    foreach index {0 1 2 3} {
      lappend slices [format %.1f [pin_arrival [get_pins u_slice$index/$clock] $clock $corner]]
    }
    puts "report: $clock $corner arrival at the slice clock pins u_slice0 to u_slice3: $slices ps"
  }
}
report_clock_skew -setup
report_clock_skew -hold

# Report the slowest clock edge and the pins over 75 ps
set clock_slew 0.0
foreach pin [all_registers -clock_pins] {
  set clock_slew [expr {max($clock_slew, [get_property $pin slew_max_rise])}]
}
puts [format "report: slowest edge %.1f ps at a register clock pin" $clock_slew]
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
