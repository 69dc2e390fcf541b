# Core clock trunk from the pin to the middle of the band

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_master [$db findMaster BUFx24_ASAP7_75t_L]

# Return the middle of an instance or port
proc object_middle {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Put a clock buffer on the rows at a point and give it an output net
proc trunk_buffer {block master name x y} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {($x - [$master getWidth] / 2) / $site_width * $site_width}] \
    [expr {$y / $row_height * $row_height}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Find the slice clock pins; the root stands midway between them, at the band's middle
set pins {}
foreach index {0 1 2 3} {
  lappend pins [[[$block findInst u_slice$index] findITerm core_clk] getAvgXY]
}
set xs [lmap pin $pins {lindex $pin 1}]
set ys [lmap pin $pins {lindex $pin 2}]
set root_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set root_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
foreach index {0 1 2 3} x $xs y $ys {
  puts [format "clock trunk: u_slice%d clock pin %.1f um from the root" $index \
    [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($dbu)}]]
}

# Run the trunk north through the rows between the two SRAM columns of the west strip,
# then east along the band's middle to the root, with a relay every 80 um at most. The
# keep-out takes no cell, so a relay that would fall in it moves to its west edge.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { lappend rams [$inst getBBox] }
}
set west_columns [lsort -integer [lsort -unique [lmap box $rams {$box xMax}]]]
set east_columns [lsort -integer [lsort -unique [lmap box $rams {$box xMin}]]]
set lane_x [expr {([lindex $west_columns 0] + [lindex $east_columns end]) / 2}]
set port [$block findBTerm core_clk]
lassign [object_middle $port] pin_x pin_y
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] - [$box xMin] > 40 * $dbu && [$box yMax] - [$box yMin] > 30 * $dbu && [$box yMin] > $pin_y + 100 * $dbu} {
    lappend keepouts $box
  }
}
set corners [list [list $pin_x [expr {$pin_y + 6 * $row_height}]] [list $lane_x [expr {$pin_y + 6 * $row_height}]] \
  [list $lane_x $root_y] [list $root_x $root_y]]
set step [expr {80 * $dbu}]
set points [list [lindex $corners 0]]
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil(double($length) / $step))}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $index / $count}]
    foreach box $keepouts {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set x [expr {[$box xMin] - 4 * $dbu}]
      }
    }
    lappend points [list $x $y]
  }
}

# Place the relays and the root, and chain them from the pin
set net [$port getNet]
set loads [$net getITerms]
set index 0
foreach point [lrange $points 0 end-1] {
  set relay [trunk_buffer $block $trunk_master core_clock_trunk_$index {*}$point]
  [$relay findITerm A] connect $net
  set net [[$relay findITerm Y] getNet]
  incr index
}
set root [trunk_buffer $block $trunk_master core_clock_root {*}[lindex $points end]]
[$root findITerm A] connect $net

# Hang every load of the pin on the root
foreach iterm $loads {
  $iterm disconnect
  $iterm connect [[$root findITerm Y] getNet]
}
puts [format "clock trunk: %d relays from the pin to the root at (%.1f, %.1f) um, %d loads on the root" \
  $index [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] [llength $loads]]
