# Top pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_lx [expr {[$core xMin] / double($dbu)}]

# Silence the note for every pin that moves onto its track
suppress_message PPL 70

# Spread ports evenly along one edge, cycling through the given layers
proc spread_pins {names edge from to layers} {
  set block [ord::get_db_block]
  set die_ux [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set count [llength $names]
  set step [expr {($to - $from) / double(max($count - 1, 1))}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_ux $along] }
      south { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "pins: $count on the $edge edge, [format %.3f [expr {abs($step)}]] um apart"
}

# List a port's bits in the order valid, ready, data
proc port_bits {prefix} {
  set block [ord::get_db_block]
  set data {}
  foreach term [$block getBTerms] {
    if {[string match ${prefix}_data\\\[* [$term getName]]} { lappend data [$term getName] }
  }
  concat ${prefix}_valid ${prefix}_ready [lsort -dictionary $data]
}

# Place the requests along the whole west edge and the responses along the whole east
# edge, port 0 at the north end
set requests {}
set responses {}
foreach port {0 1 2 3} {
  lappend requests {*}[port_bits req$port]
  lappend responses {*}[port_bits resp$port]
}
spread_pins $requests west [expr {$core_uy - 0.5}] [expr {$core_ly + 0.5}] {M4}
spread_pins $responses east [expr {$core_uy - 0.5}] [expr {$core_ly + 0.5}] {M4 M6}

# Place clocks, resets, ring and scan on the south edge under the west strip, with the
# clocks at its east end, nearest to the central band
set west_strip 44.928
set south {}
foreach prefix {scan_in scan_out ring_in_data ring_out_data} {
  set bits {}
  foreach term [$block getBTerms] {
    if {[string match ${prefix}\\\[* [$term getName]]} { lappend bits [$term getName] }
  }
  if {$prefix eq "ring_in_data"} { lappend south ring_in_valid }
  if {$prefix eq "ring_out_data"} { lappend south ring_out_valid }
  lappend south {*}[lsort -dictionary $bits]
}
lappend south scan_en ring_rst_n rst_n ring_clk core_clk
spread_pins $south south [expr {$core_lx + 1.0}] [expr {$west_strip - 3.0}] {M5}

# Check that every port has a place
set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} { error "pins: [llength $unplaced] ports have no place, such as [lindex $unplaced 0]" }
