# Global route set-up

source [file join [file dirname [info script]] sram_columns.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep 30% of each transition limit in hand in this stage's repair, for the later
# revision's 75 ps and the rise that extraction brings. The margin is set here alone, so
# that placement keeps its own.
set ::env(SLEW_MARGIN) 30

# Cut M6 by 10% in place of the flow's 25%. Its supply straps already count as
# blockages, and with the full cut 103 gcell edges of M6 read as overflowing while every
# one of them had free tracks.
set_global_routing_layer_adjustment M6 0.10

# Keep M5 vias off the SRAMs' pin edges. Each pin ends 24 nm short of a supply bar on
# M4, and where an M5 track falls over the pin (the column of lane pair 4), the router
# put the via there and left 574 markers and three shorts against those bars. Blocking
# the last 60 nm of M5 inside the edge makes it take the pin out to the next track.
set strip [expr {round(0.06 * $dbu)}]
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach sram [sram_instances $block] {
  set box [$sram getBBox]
  lassign [[$sram findITerm rclk] getAvgXY] found pin_x pin_y
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $strip}] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $strip}] [$box yMin] [$box xMax] [$box yMax]
  }
}
puts "sram pins: M5 kept off the pin edges of [llength [sram_instances $block]] SRAMs"
