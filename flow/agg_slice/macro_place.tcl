# SRAM placement

source [file join [file dirname [info script]] sram_columns.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Find the SRAMs and their size
set srams [sram_instances $block]
if {[llength $srams] != 40} {
  error "expected 40 SRAMs, found [llength $srams]"
}
set master [[lindex $srams 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# Share the width left by the ten columns among the five channels, each a whole number of
# M3 and M5 tracks (0.036 and 0.048 um), and leave the rest at the east edge
set track_step 0.144
set channel [expr {($core_urx - $core_llx - 10 * $sram_width) / 5.0}]
set channel [expr {floor($channel / $track_step + 1e-6) * $track_step}]
puts "macro_place: SRAM $sram_width x $sram_height um, channels $channel um wide"

# Stack the banks from the north edge down, bank 0 lowest, so that the boundary registers
# get the band between the SRAMs and the pins. The stack height is a multiple of the M4
# pitch, so every SRAM pin stays on an M4 track.
set stack_bottom [expr {$core_ury - 4 * $sram_height}]

# Turn the lower two banks upside down, so that the data pins of all four banks gather
# round the middle of the column, where the lane logic sits. A flipped SRAM stands 24 nm
# lower, which puts its pins back on the M4 tracks.
set flip_offset -0.024

# Place each SRAM on its column and bank
foreach inst $srams {
  set name [$inst getName]
  lassign [sram_column_of $name] column bank
  set pair [expr {$column / 2}]
  set x [expr {$core_llx + $pair * (2 * $sram_width + $channel)}]
  set y [expr {$stack_bottom + $bank * $sram_height}]
  set flipped [expr {$bank < 2}]
  if {$column % 2} {
    set x [expr {$x + $sram_width + $channel}]
    set orientation [expr {$flipped ? "MX" : "R0"}]
  } else {
    set orientation [expr {$flipped ? "R180" : "MY"}]
  }
  if {$flipped} {
    set y [expr {$y + $flip_offset}]
  }
  set x [expr {round($x * $dbu) / double($dbu)}]
  set y [expr {round($y * $dbu) / double($dbu)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
puts "macro_place: placed [llength $srams] SRAMs in 10 columns of 4"
