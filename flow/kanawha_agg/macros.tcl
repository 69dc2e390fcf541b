# Slice and SRAM placement, channels and keep-out

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Floorplan figures, derived in config.mk
set west_strip 44.928
set channel_limit 12.0
set track_step 0.576

# Find the slices by their master and name
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "agg_slice"} continue
  if {![regexp {u_slice([0-3])$} [$inst getName] -> index]} {
    error "macros: slice [$inst getName] is not one of u_slice0 to u_slice3"
  }
  dict set slices $index $inst
}
if {[dict size $slices] != 4} { error "macros: found [dict size $slices] slices, not 4" }
set master [[dict get $slices 0] getMaster]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]

# Work out the two columns and rows: the channel is the widest step of the track pitch
# under its limit, and the rows touch the north and south edges of the core
set west_x $west_strip
set east_x [expr {floor(($west_x + $slice_width + $channel_limit) / $track_step) * $track_step}]
set channel [expr {$east_x - $west_x - $slice_width}]
set east_strip [expr {$die_ux - $east_x - $slice_width}]
set south_y $core_ly
set north_y [expr {$core_uy - $slice_height}]
set band [expr {$north_y - $south_y - $slice_height}]
puts [format "macros: slice %.3f x %.3f um, channel %.3f um, east strip %.3f um, band %.3f um" \
  $slice_width $slice_height $channel $east_strip $band]
if {$channel > $channel_limit || $channel < 0} { error "macros: channel of $channel um" }
if {$east_strip < $west_strip} { error "macros: the east strip ($east_strip um) is narrower than the west strip" }
if {$band < 120.0} { error "macros: central band of $band um" }

# Place the slices, R0 above and MX below, so that every pin faces the band
set places {
  0 {west north R0}
  1 {east north R0}
  2 {west south MX}
  3 {east south MX}
}
dict for {index place} $places {
  lassign $place column row orient
  set x [set ${column}_x]
  set y [set ${row}_y]
  place_macro -macro_name [[dict get $slices $index] getName] -location [list $x $y] -orientation $orient
}

# Find the ingress SRAMs; sorted by name they come five a port, port 0 first
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { lappend rams [$inst getName] }
}
set rams [lsort -dictionary $rams]
if {[llength $rams] != 20} { error "macros: found [llength $rams] ingress SRAMs, not 20" }

# Stand them in two columns of ten in the west strip, facing each other across the queue
# logic: the west column mirrored (pins east), the east column upright (pins west). Port 0
# takes the north end, next to its pins, and each port alternates between the columns.
set ram_master [[$block findInst [lindex $rams 0]] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set ram_pitch [expr {($core_uy - $core_ly) / 10.0}]
set west_column_x [expr {$core_lx + 4.68}]
set east_column_x [expr {$west_strip - 2.16 - $ram_width}]
set index 0
foreach name $rams {
  set level [expr {9 - $index / 2}]
  set y [expr {$core_ly + ($ram_pitch - $ram_height) / 2.0 + $level * $ram_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $west_column_x $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $east_column_x $y] -orientation R0
  }
  incr index
}

# Remove the rows from a rectangle, keeping the pieces on either side
proc cut_rows_out {block box} {
  lassign $box lx ly ux uy
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMax] <= $ly || [$bbox yMin] >= $uy || [$bbox xMax] <= $lx || [$bbox xMin] >= $ux} continue
    lassign [$row getOrigin] x0 y0
    set step [$row getSpacing]
    set sites [$row getSiteCount]
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set west_sites [expr {max(0, ($lx - $x0) / $step)}]
    set east_x [expr {$x0 + (($ux - $x0 + $step - 1) / $step) * $step}]
    set east_sites [expr {($x0 + $sites * $step - $east_x) / $step}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $x0 $y0 $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $y0 $orient HORIZONTAL $east_sites $step
    }
  }
}

# Convert a box in microns to database units
proc to_dbu {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value $box { expr {round($value * $dbu)} }
}

# Close the plain channels between the slices of each row to cells (no rows, a hard
# blockage) and to signals on every layer that a signal of the top could take. The
# supply straps may still cross them.
set channel_boxes [list \
  [list [expr {$west_x + $slice_width}] $north_y $east_x $core_uy] \
  [list [expr {$west_x + $slice_width}] $south_y $east_x [expr {$south_y + $slice_height}]]]
set row_margin 2.16
foreach box $channel_boxes {
  set area [to_dbu $box]
  lassign $box lx ly ux uy
  # Cut the rows a little into the band too, or the stubs left over the channel's mouth
  # between the slices' halos get no strap of the grid
  cut_rows_out $block [to_dbu [list $lx [expr {$ly - $row_margin}] $ux [expr {$uy + $row_margin}]]]
  odb::dbBlockage_create $block {*}$area
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$area]
    $obstruction setExceptPGNetsObstruction
  }
}

# Keep the monitor's 50 x 40 um free of cells and of all wiring on M1 to M4. It stands
# in the west half of the band, its east edge 4.5 um west of the middle between the
# slice columns, where the core clock's root stands, between the request crossbar at the
# band's west end and the response crossbar in its east half.
set band_x [expr {$die_ux / 2.0}]
set band_y [expr {($south_y + $slice_height + $north_y) / 2.0}]
set columns_x [expr {($west_x + $east_x + $slice_width) / 2.0}]
set keepout [list [expr {$columns_x - 54.5}] [expr {$band_y - 20.0}] [expr {$columns_x - 4.5}] [expr {$band_y + 20.0}]]
set area [to_dbu $keepout]
cut_rows_out $block $area
odb::dbBlockage_create $block {*}$area
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$area
}
puts [format "macros: keep-out %.2f %.2f %.2f %.2f" {*}$keepout]

# Return the logic cells in the cones of a set of pins, back to the registers, ports
# and macros that feed them, or forward to those that they feed
proc logic_cone {iterms direction} {
  set cone {}
  set visited {}
  set pending $iterms
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $visited [$net getId]]} continue
    dict set visited [$net getId] 1
    foreach next [$net getITerms] {
      if {$direction eq "back" ? ![$next isOutputSignal] : ![$next isInputSignal]} continue
      set inst [$next getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [dict exists $cone [$inst getName]]} continue
      dict set cone [$inst getName] $inst
      foreach pin [$inst getITerms] {
        if {$direction eq "back" ? [$pin isInputSignal] : [$pin isOutputSignal]} { lappend pending $pin }
      }
    }
  }
  dict values $cone
}

# Keep each port's response buffer in the east strip beside its pins: the entries, the
# output register, their clock gates, the read multiplexer between them, the logic of
# the counts and selects, and the output logic up to the pins. The port's output
# register must sit within about 150 um of its pins, and the read multiplexer spans all
# fifteen entries, so the whole buffer goes there. The regions only guide
# global placement; post_global_place.tcl removes them, so that the tree and repair can
# put cells anywhere.
set strip_x [expr {$east_x + $slice_width + 2.16}]
set quarter [expr {($core_uy - $core_ly) / 4.0}]
set core_ux [expr {[$core xMax] / double($dbu)}]
foreach port {0 1 2 3} {
  set top_y [expr {$core_uy - $port * $quarter}]
  set box [list $strip_x [expr {$top_y - $quarter}] $core_ux $top_y]
  set region [odb::dbRegion_create $block response_$port]
  odb::dbBox_create $region {*}[to_dbu $box]
  $region setRegionType INCLUSIVE
  set inputs {}
  set outputs {}
  set members 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "g_response\[$port\].u_buffer." $name] != 0} continue
    $region addInst $inst
    incr members

    # Take in the logic of every input but the entries' data, which comes from the
    # response crossbar in the band, and the logic from the outputs to the pins
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK SI SE} || ($pin eq "D" && [string match *stored_word* $name])} continue
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
      if {[$iterm isOutputSignal] && [string match *u_buffer.response_* $name]} { lappend outputs $iterm }
    }
  }
  set cone [concat [logic_cone $inputs back] [logic_cone $outputs forward]]
  foreach inst $cone {
    if {[$inst getRegion] eq "NULL"} {
      $region addInst $inst
      incr members
    }
  }
  puts [format "macros: response buffer %d, %d cells (%d of its logic) in x %.1f to %.1f, y %.1f to %.1f" \
    $port $members [llength $cone] {*}[lmap index {0 2 1 3} {lindex $box $index}]]
}

# Fix every macro where it stands
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
