# Port registers beside their pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Largest share of the rows that the placed cells take, the rest left to legalization,
# the tree and repair; the width kept free at the strip's west edge for legalization; and
# the rows of a tile of response bits. The tiles spread over the strip's whole width:
# filled to 0.7 they took 66 of its 84 um, the west 18 um stayed empty and the rest stood
# at 80% after repair, which crowded the strip's middle.
set slot_fill_limit 0.7
set strip_margin 2.16
set tile_rows 8

# Return the driver of a net
proc port_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc port_is_register {inst} {
  expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

proc port_pins {inst direction} {
  lmap iterm [$inst getITerms] { expr {[$iterm is${direction}Signal] ? $iterm : [continue]} }
}

proc port_widths {insts} {
  tcl::mathop::+ 0 {*}[lmap inst $insts { [$inst getMaster] getWidth }]
}

# Return the register behind an output pin and the buffers and inverters between them,
# nearest to the pin first
proc port_output_chain {term} {
  set chain {}
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver [port_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[port_is_register $inst]} { return [list $inst $chain] }
    set inputs [port_pins $inst Input]
    if {[llength $inputs] != 1} break
    lappend chain $inst
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

# Return the register whose D pin an input pin reaches through buffers and inverters,
# and those cells, nearest to the pin first
proc port_input_chain {term} {
  set chain {}
  set net [$term getNet]
  while {$net ne "NULL"} {
    set registers {}
    set others {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[port_is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} { lappend registers $inst }
      } else {
        lappend others $inst
      }
    }
    if {[llength $registers] == 1} { return [list [lindex $registers 0] $chain] }
    if {[llength $registers] || [llength $others] != 1} break
    set inst [lindex $others 0]
    set outputs [port_pins $inst Output]
    if {[llength [port_pins $inst Input]] != 1 || [llength $outputs] != 1} break
    lappend chain $inst
    set net [[lindex $outputs 0] getNet]
  }
  return {}
}

# Return the logic that serves only the D pin of a register (its fanout-free cone,
# nearest to D first) and the registers that feed that logic and nothing else
proc port_private_cone {register} {
  set cone [dict create]
  set pending [list [$register findITerm D]]
  while {[llength $pending]} {
    set pending [lassign $pending sink]
    set net [$sink getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver [port_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[dict exists $cone [$inst getName]] || [[$inst getMaster] isBlock]} continue
    dict set cone [$inst getName] $inst
    if {![port_is_register $inst]} { lappend pending {*}[port_pins $inst Input] }
  }

  # Drop every cell with a load outside the cone, until none is left
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $cone {
      foreach iterm [port_pins $inst Output] {
        set net [$iterm getNet]
        set outside [llength [$net getBTerms]]
        foreach load [$net getITerms] {
          set other [$load getInst]
          if {[$load isInputSignal] && $other ne $register && ![dict exists $cone [$other getName]]} { set outside 1 }
        }
        if {$outside} {
          dict unset cone $name
          set changed 1
          break
        }
      }
    }
  }
  set logic {}
  set sources {}
  dict for {name inst} $cone {
    if {[port_is_register $inst]} { lappend sources $name } else { lappend logic $inst }
  }
  list $logic [lmap name [lsort -dictionary $sources] { dict get $cone $name }]
}

# Return the gate that drives a register's D pin, the first of its private logic, with
# the private gates that drive it
proc port_last_gates {logic} {
  if {![llength $logic]} { return {} }
  set last [lindex $logic 0]
  set gates [list $last]
  foreach iterm [port_pins $last Input] {
    set driver [port_driver [$iterm getNet]]
    if {$driver ne "" && [$driver getInst] in $logic && [$driver getInst] ni $gates} {
      lappend gates [$driver getInst]
    }
  }
  return $gates
}

# Return the mean and the largest Manhattan distance from registers to their pins, in um
proc port_distances {pairs} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set distances {}
  foreach pair $pairs {
    lassign $pair inst term
    set box [$inst getBBox]
    lassign [lrange [$term getFirstPinLocation] 1 2] pin_x pin_y
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend distances [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
  }
  format "mean %.1f um, largest %.1f um" [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] \
    [tcl::mathfunc::max {*}$distances]
}

# Find the rows of the east strip, east of every slice
set slice_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "agg_slice"} {
    set slice_east [expr {max($slice_east, [[$inst getBBox] xMax])}]
  }
}
set core [$block getCoreArea]
set strip_lx [$core xMax]
set strip_ux 0
set rows_ly [$core yMax]
set rows_uy 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > $slice_east} {
    set strip_lx [expr {min($strip_lx, [$box xMin])}]
    set strip_ux [expr {max($strip_ux, [$box xMax])}]
  }
  set rows_ly [expr {min($rows_ly, [$box yMin])}]
  set rows_uy [expr {max($rows_uy, [$box yMax])}]
}
set last_row [expr {($rows_uy - $rows_ly) / $row_height - 1}]
if {$strip_ux <= $strip_lx} { error "port placement: no rows east of the slices" }

# Gather each response output's register and chain, the gates that end its read logic,
# and the rest of that logic with the entries behind it, by the row of its pin. The gates
# at the end take the late load enable from resp_ready, so they stand by the register.
#
# The request registers stay where global placement puts them, about 10 um from their
# pins, and are only reported. Packed at the west edge, the input registers missed setup
# after routing, behind the hold buffers of their inputs, and the ready registers missed
# it on their D path from the crossbar's grant through the held count.
set east_bits {}
set east_pairs {}
set west_pairs {}
foreach term [$block getBTerms] {
  set name [$term getName]
  set pin_row [expr {([lindex [$term getFirstPinLocation] 2] - $rows_ly) / double($row_height)}]
  if {[string match resp* $name] && [$term getIoType] eq "OUTPUT"} {
    set found [port_output_chain $term]
    if {![llength $found]} continue
    lassign $found register chain
    lassign [port_private_cone $register] logic sources
    set output [list {*}$chain $register {*}[port_last_gates $logic]]
    set cells [concat [lmap inst $logic { expr {$inst in $output ? [continue] : $inst} }] $sources]
    lappend east_bits [list $pin_row $output $cells]
    lappend east_pairs [list $register $term]
  } elseif {[string match req* $name] && [$term getIoType] eq "INPUT"} {
    set found [port_input_chain $term]
    if {![llength $found]} continue
    lappend west_pairs [list [lindex $found 0] $term]
  }
}
if {[llength $east_pairs] == 0 || [llength $west_pairs] == 0} {
  error "port placement: found [llength $east_pairs] response and [llength $west_pairs] request registers"
}

# Size the slots. Each output register stands at the east edge in the row of its pin,
# with its chain and its last gates, up to two to a row. The other cells of a bit form a
# block of the tile's rows west of them, the blocks of a tile side by side in pin
# order. Slots take the width of nine bits in ten; a wider bit runs on for
# legalization to settle.
proc port_typical {values} {
  lindex [lsort -integer $values] [expr {int(0.9 * ([llength $values] - 1))}]
}
set row_bits [dict create]
set tile_bits [dict create]
foreach bit $east_bits {
  lassign $bit pin_row output cells
  dict incr row_bits [expr {int($pin_row)}]
  dict incr tile_bits [expr {int($pin_row) / $tile_rows}]
}
set per_row [tcl::mathfunc::max {*}[dict values $row_bits]]
set per_tile [tcl::mathfunc::max {*}[dict values $tile_bits]]
set output_width [port_typical [lmap bit $east_bits { port_widths [lindex $bit 1] }]]
set block_width [expr {[port_typical [lmap bit $east_bits { port_widths [lindex $bit 2] }]] / $tile_rows}]
proc port_slots {fill} {
  upvar output_width output_width block_width block_width site_width site_width per_row per_row per_tile per_tile
  set output_slot [expr {int($output_width / $fill)}]
  set block_slot [expr {int(ceil($block_width / $fill / $site_width)) * $site_width}]
  list $output_slot $block_slot [expr {$per_row * $output_slot + $per_tile * $block_slot}]
}

# Fill the slots as little as the strip's width allows, and no more than the limit
set room [expr {$strip_ux - $strip_lx - round($strip_margin * $dbu)}]
set slot_fill [expr {min($slot_fill_limit, ($per_row * $output_width + $per_tile * $block_width) / double($room))}]
lassign [port_slots $slot_fill] output_slot block_slot used
while {$used > $room && $slot_fill < $slot_fill_limit} {
  set slot_fill [expr {min($slot_fill_limit, $slot_fill + 0.005)}]
  lassign [port_slots $slot_fill] output_slot block_slot used
}
puts [format "port placement: %d response bits in tiles of %d rows, up to %d a tile, slots filled to %.3f; %.1f of the east strip's %.1f um" \
  [llength $east_bits] $tile_rows $per_tile $slot_fill [expr {$used / double($dbu)}] [expr {($strip_ux - $strip_lx) / double($dbu)}]]
if {$used > $strip_ux - $strip_lx} { error "port placement: the response tiles do not fit in the east strip" }

# Report where global placement left the registers
puts "port placement: response registers to pins after global placement, [port_distances $east_pairs]"
puts "port placement: request registers to pins after global placement, [port_distances $west_pairs]"

# Snap a coordinate down to the site grid of the strip's rows
proc port_snap {x origin step} {
  expr {$origin + (($x - $origin) / $step) * $step}
}

# Place a run of cells on one row, abutted westwards from x
proc port_place_run {insts x y} {
  foreach inst $insts {
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Place the output registers and the blocks of the response bits, north first
set moved {}
set row_used [dict create]
set tile_used [dict create]
foreach bit [lsort -real -decreasing -index 0 $east_bits] {
  lassign $bit pin_row output cells
  set row [expr {int($pin_row)}]
  set y [expr {$rows_ly + $row * $row_height}]
  set index [expr {[dict exists $row_used $row] ? [dict get $row_used $row] : 0}]
  dict set row_used $row [expr {$index + 1}]
  port_place_run $output [port_snap [expr {$strip_ux - $index * $output_slot}] $strip_lx $site_width] $y

  # Fill the tile's rows from the top with the block's cells, right-aligned
  set tile [expr {$row / $tile_rows}]
  set top_row [expr {min(($tile + 1) * $tile_rows - 1, $last_row)}]
  set index [expr {[dict exists $tile_used $tile] ? [dict get $tile_used $tile] : 0}]
  dict set tile_used $tile [expr {$index + 1}]
  set block_x [port_snap [expr {$strip_ux - $per_row * $output_slot - $index * $block_slot}] $strip_lx $site_width]
  set share [expr {[port_widths $cells] / double($tile_rows)}]
  set line 0
  set run {}
  foreach inst $cells {
    lappend run $inst
    if {[port_widths $run] >= $share && $line < $tile_rows - 1} {
      port_place_run $run $block_x [expr {$rows_ly + ($top_row - $line) * $row_height}]
      set run {}
      incr line
    }
  }
  port_place_run $run $block_x [expr {$rows_ly + ($top_row - $line) * $row_height}]
  lappend moved {*}$output {*}$cells
}
puts "port placement: [llength $moved] cells of the response bits placed by their pins"

# Hold the placed cells while the others settle around them, then free and legalize all
foreach inst $moved { $inst setPlacementStatus FIRM }
global_placement -incremental -density $::env(PLACE_DENSITY) -routability_driven -timing_driven
foreach inst $moved { $inst setPlacementStatus PLACED }
detailed_placement
puts "port placement: response registers to pins after legalization, [port_distances $east_pairs]"
puts "port placement: request registers to pins after legalization, [port_distances $west_pairs]"
