# Transition repair at the blockages

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Repair for the 75 ps data transition limit of B0 at the slow corner
set corner slow
set target [expr {75e-12}]
if {$corner ni [lmap scene [sta::scenes] {$scene name}]} {
  error "blockage: no scene named $corner"
}

# Find the slices and the ingress SRAMs by their masters
set slices {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    agg_slice { lappend slices $inst }
    fakeregfile_64x64 { lappend srams $inst }
  }
}
if {[llength $slices] != 4 || [llength $srams] != 20} {
  error "blockage: found [llength $slices] slices and [llength $srams] ingress SRAMs, not 4 and 20"
}

# List the signal layers of the global route
set signal_layers {}
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest} {
    lappend signal_layers [$layer getName]
  }
}

# Return the signal layers that are not among the closed ones
proc open_layers {signal_layers closed} {
  set layers {}
  foreach layer $signal_layers {
    if {$layer ni $closed} { lappend layers $layer }
  }
  return $layers
}

# Collect the blockages: the keep-out between the slice rows, each SRAM and each slice
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set band_ly [$die yMin]
set band_uy [$die yMax]
foreach inst $slices {
  set box [$inst getBBox]
  if {[$box yMax] < $middle_y} {
    set band_ly [expr {max($band_ly, [$box yMax])}]
  } else {
    set band_uy [expr {min($band_uy, [$box yMin])}]
  }
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] < $band_ly || [$box yMax] > $band_uy} continue

  # Skip the halos that placement leaves around the SRAMs, which belong to their instances
  if {[$blockage getInstance] ne "NULL"} continue
  set closed {}
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape xMin] <= [$box xMin] && [$shape yMin] <= [$box yMin] && [$shape xMax] >= [$box xMax] && [$shape yMax] >= [$box yMax]} {
      lappend closed [[$shape getTechLayer] getName]
    }
  }
  set layers [open_layers $signal_layers $closed]
  lappend blockages [list keep-out keep-out [$box xMin] [$box yMin] [$box xMax] [$box yMax] $layers]
}
if {[llength $blockages] != 1} { error "blockage: found [llength $blockages] keep-outs in the band, not 1" }
foreach {kind insts} [list SRAM $srams slice $slices] {
  set closed [lmap obstruction [[[lindex $insts 0] getMaster] getObstructions] { [$obstruction getTechLayer] getName }]
  set layers [open_layers $signal_layers $closed]
  foreach inst $insts {
    set box [$inst getBBox]
    lappend blockages [list $kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $layers]
  }
}
foreach kind {keep-out SRAM slice} {
  set record [lsearch -inline -index 0 $blockages $kind]
  puts "blockage: $kind, [llength [lsearch -all -index 0 $blockages $kind]] in all, open on [lindex $record 6]"
}

# Read each layer's resistance and capacitance per micron at the slow corner
with_output_to_variable rc_report {report_layer_rc -corner $corner}
if {![regexp {\((\S+)/um\)\s*\|\s*\((\S+)/um\)} $rc_report -> resistance_unit capacitance_unit]} {
  error "blockage: no units in the layer RC report"
}
set scales {ohm 1.0 kohm 1e3 Mohm 1e6 F 1.0 pF 1e-12 fF 1e-15}
if {![dict exists $scales $resistance_unit] || ![dict exists $scales $capacitance_unit]} {
  error "blockage: layer RC in $resistance_unit and $capacitance_unit per um"
}
set layer_rc {}
foreach {all name resistance capacitance} [regexp -all -inline -line {^\s*(\S+)\s*\|\s*(\S+)\s*\|\s*(\S+)\s*$} $rc_report] {
  if {$name in $signal_layers} {
    dict set layer_rc $name [list [expr {$resistance * [dict get $scales $resistance_unit]}] \
      [expr {$capacitance * [dict get $scales $capacitance_unit]}]]
  }
}

# Return the usable buffer or inverter of least drive resistance, with its drive
# resistance and input capacitance, each the largest over the cell's libraries
proc strongest_cell {kind} {
  set drives {}
  set inputs {}
  foreach cell [get_lib_cells *] {
    if {![get_property $cell $kind] || [get_property $cell dont_use]} continue
    set name [get_name $cell]
    foreach port [get_lib_pins -of_objects $cell] {
      if {[get_property $port direction] eq "output"} {
        set resistance [sta::resistance_ui_sta [get_property $port drive_resistance]]
        if {![dict exists $drives $name] || $resistance > [dict get $drives $name]} {
          dict set drives $name $resistance
        }
      } else {
        set capacitance [sta::capacitance_ui_sta [get_property $port capacitance]]
        if {![dict exists $inputs $name] || $capacitance > [dict get $inputs $name]} {
          dict set inputs $name $capacitance
        }
      }
    }
  }
  if {![dict size $drives]} { error "blockage: no usable cell with $kind" }
  set best [lindex [lsort -real -stride 2 -index 1 $drives] 0]
  list $best [dict get $drives $best] [dict get $inputs $best]
}
lassign [strongest_cell is_buffer] buffer buffer_drive buffer_input
lassign [strongest_cell is_inverter] inverter inverter_drive
puts [format "blockage: strongest buffer %s, %.0f ohm, %.2f fF in" $buffer $buffer_drive [expr {$buffer_input * 1e15}]]

# Derive each open layer's longest unbuffered run. The buffer's drive resistance R
# into a run of length L (r and c per um) that ends in a like buffer's input C gives
# an Elmore delay of R(cL + C) + rL(cL/2 + C), and the 10-90% transition at the far end
# is about ln 9 times that; the limit is the L at which this reaches the target.
set limits {}
foreach layer [lsort -unique [concat {*}[lmap record $blockages {lindex $record 6}]]] {
  lassign [dict get $layer_rc $layer] r c
  set a [expr {$r * $c / 2.0}]
  set b [expr {$buffer_drive * $c + $r * $buffer_input}]
  set k [expr {$buffer_drive * $buffer_input - $target / log(9.0)}]
  dict set limits $layer [expr {(-$b + sqrt($b * $b - 4.0 * $a * $k)) / (2.0 * $a)}]
  puts [format "blockage: %s %.1f ohm/um, %.3f fF/um: at most %.0f um unbuffered" $layer $r [expr {$c * 1e15}] [dict get $limits $layer]]
}

# Return the worst transition at the slow corner over a net's sink pins, in seconds,
# and the pin that has it
proc worst_sink_slew {net corner} {
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::db_to_sta_pin $iterm]
    with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
    if {![regexp {\^ *(\S+):(\S+) +v *(\S+):(\S+)} $text -> rise_min rise_max fall_min fall_max]} {
      error "blockage: no slews read at [get_full_name $pin]: $text"
    }
    set slew [sta::time_ui_sta [expr {max($rise_max, $fall_max)}]]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  list $worst $worst_pin
}

# Return one record a net and blockage where the net's global route runs over the
# blockage on a layer open there: net, blockage index, run in um, the run's share of its
# layers' limits, the worst sink slew and its pin. Guides that reach a blockage only at
# a pin of that same instance do not cross it.
proc blockage_survey {blockages limits corner} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {[lindex [[$block getGCellGrid] getGridX] 1] / 2}]
  set runs {}
  set crossed {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set guides [$net getGuides]
    if {[llength $guides]} { incr routed }
    set owners {}
    foreach iterm [$net getITerms] {
      dict set owners [[$iterm getInst] getName] 1
    }
    foreach guide $guides {
      set layer [[$guide getLayer] getName]
      set box [$guide getBox]
      set lx [$box xMin]
      set ly [$box yMin]
      set ux [$box xMax]
      set uy [$box yMax]
      if {$ux - $lx == $uy - $ly} continue
      set horizontal [expr {$ux - $lx > $uy - $ly}]
      set index -1
      foreach blockage $blockages {
        incr index
        lassign $blockage kind name bx1 by1 bx2 by2 layers
        if {$layer ni $layers || [dict exists $owners $name]} continue
        if {$horizontal} {
          set y [expr {($ly + $uy) / 2}]
          set from [expr {max($lx + $half, $bx1)}]
          set to [expr {min($ux - $half, $bx2)}]
          if {$y <= $by1 || $y >= $by2 || $to <= $from} continue
        } else {
          set x [expr {($lx + $ux) / 2}]
          set from [expr {max($ly + $half, $by1)}]
          set to [expr {min($uy - $half, $by2)}]
          if {$x <= $bx1 || $x >= $bx2 || $to <= $from} continue
        }
        dict incr runs [list $net $index $layer] [expr {$to - $from}]
        dict set crossed [list $net $index] 1
      }
    }
  }
  if {$routed == 0} { error "blockage: no net has a global route" }

  set records {}
  set slews {}
  foreach key [dict keys $crossed] {
    lassign $key net index
    set run 0.0
    set share 0.0
    foreach layer [lindex $blockages $index 6] {
      set layer_key [list $net $index $layer]
      set length [expr {([dict exists $runs $layer_key] ? [dict get $runs $layer_key] : 0) / double($dbu)}]
      set run [expr {$run + $length}]
      set share [expr {$share + $length / [dict get $limits $layer]}]
    }
    if {![dict exists $slews $net]} {
      dict set slews $net [worst_sink_slew $net $corner]
    }
    lappend records [list $net $index $run $share {*}[dict get $slews $net]]
  }
  list $routed $records
}

# Print, for each kind of blockage, the data nets that cross it, those over the limit
# (a sink slower than the target, or a run longer than its layers allow) and the worst
# slew; clock nets are counted apart, since the tree holds them to their own limit
proc report_survey {label survey blockages target} {
  lassign $survey routed records
  puts "blockage: $label, $routed routed nets"
  foreach kind {keep-out SRAM slice} {
    set nets {}
    set over {}
    set long {}
    set clocks {}
    set worst 0.0
    set worst_pin none
    set longest 0.0
    foreach record $records {
      lassign $record net index run share slew pin
      if {[lindex $blockages $index 0] ne $kind} continue
      if {[$net getSigType] eq "CLOCK"} {
        dict set clocks $net 1
        continue
      }
      dict set nets $net 1
      if {$slew > $target || $share > 1.0} { dict set over $net 1 }
      if {$share > 1.0} { dict set long $net 1 }
      set longest [expr {max($longest, $run)}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin
      }
    }
    puts [format "blockage: %s %s: %d data nets cross, %d over the limit (%d by length), longest run %.1f um, worst slew %.1f ps at %s; %d clock nets cross" \
      $label $kind [dict size $nets] [dict size $over] [dict size $long] $longest [expr {$worst * 1e12}] $worst_pin [dict size $clocks]]
  }
}

# Print the worst setup and hold slack and the pins over their transition limit
proc report_timing_figures {label corner} {
  with_output_to_variable text {report_check_types -max_slew -violators -scenes $corner}
  puts [format "blockage: %s setup WNS %.1f ps, hold WNS %.1f ps, %d pins over their transition limit at %s" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [regexp -all -line {\(VIOLATED\)} $text] $corner]
}

# Measure before the repair
report_timing_figures before $corner
set survey [blockage_survey $blockages $limits $corner]
report_survey before $survey $blockages $target

# Return the longest crossing of each data net over the limit
proc nets_over {survey target} {
  set chosen {}
  foreach record [lindex $survey 1] {
    lassign $record net index run share slew
    if {[$net getSigType] eq "CLOCK" || ($slew <= $target && $share <= 1.0)} continue
    if {![dict exists $chosen $net] || $run > [lindex [dict get $chosen $net] 2]} {
      dict set chosen $net $record
    }
  }
  return $chosen
}

# Return the Manhattan distance between two points
proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Return a net's single driver (empty where it has none or several), whether that is a
# port, the driver's place and the sink pins
proc net_ends {net} {
  set drivers {}
  set port 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers $bterm
      set port 1
    }
  }
  if {[llength $drivers] != 1} { return [list "" 0 {} $sinks] }
  set driver [lindex $drivers 0]
  if {$port} {
    set box [$driver getBBox]
    set source [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set source [lrange [$driver getAvgXY] 1 2]
  }
  list $driver $port $source $sinks
}

# Insert a buffer at a point, in database units, for the sinks that lie nearer to it
# than to the driver, or for every sink if none does
proc insert_blockage_buffer {buffer point source sinks} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach iterm $sinks {
    set place [lrange [$iterm getAvgXY] 1 2]
    if {[distance $place $point] < [distance $place $source]} { lappend loads [sta::db_to_sta_pin $iterm] }
  }
  if {![llength $loads]} {
    set loads [lmap iterm $sinks { sta::db_to_sta_pin $iterm }]
  }
  set location [lmap value $point { expr {$value / double($dbu)} }]
  set new [insert_buffer -buffer_cell [lindex [get_lib_cells */$buffer] 0] -load_pins $loads -location $location \
    -buffer_name blockage_buffer -net_name blockage_net]
  format "%s at (%.2f, %.2f) drives %d of %d sinks" [get_full_name $new] {*}$location [llength $loads] [llength $sinks]
}

# Keep a point inside the core
proc inside_core {point} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $point x y
  list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
}

# Legalize the new and resized cells, route their nets again and estimate
proc finish_round {} {
  detailed_placement
  check_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Return the side of a blockage beside which a net's route runs longest outside it,
# within 20 um of the edge, and that length in database units
proc route_side {net box} {
  set block [ord::get_db_block]
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  set half [expr {[lindex [[$block getGCellGrid] getGridX] 1] / 2}]
  lassign $box lx ly ux uy
  set lengths {west 0 east 0 south 0 north 0}
  foreach guide [$net getGuides] {
    set shape [$guide getBox]
    set x1 [expr {[$shape xMin] + $half}]
    set y1 [expr {[$shape yMin] + $half}]
    set x2 [expr {[$shape xMax] - $half}]
    set y2 [expr {[$shape yMax] - $half}]
    if {$x2 - $x1 > $y2 - $y1} {
      set y $y1
      set run [expr {max(0, min($x2, $ux) - max($x1, $lx))}]
      if {$y < $ly && $y >= $ly - $reach} { dict incr lengths south $run }
      if {$y > $uy && $y <= $uy + $reach} { dict incr lengths north $run }
    } else {
      set x $x1
      set run [expr {max(0, min($y2, $uy) - max($y1, $ly))}]
      if {$x < $lx && $x >= $lx - $reach} { dict incr lengths west $run }
      if {$x > $ux && $x <= $ux + $reach} { dict incr lengths east $run }
    }
  }
  lrange [lsort -integer -decreasing -stride 2 -index 1 $lengths] 0 1
}

# Repair each net over the limit, in up to three rounds, since each round's route can
# move other nets round the blockage. A driver farther than 10 um from the blockage
# gets a buffer at the edge point nearest it. A buffer or inverter at the edge is
# resized to the strongest one, since a buffer beside it would take little off the run,
# and any other driver there gets the buffer. A net whose driver is already that strong
# and whose route goes round the blockage gets a buffer midway along the side that it
# runs beside, halfway between its driver and its farthest sink. A net that runs
# straight over is reported.
set near [expr {10 * $dbu}]
set clearance [expr {1 * $dbu}]
for {set round 1} {$round <= 3} {incr round} {
  set chosen [nets_over $survey $target]
  if {![dict size $chosen]} break
  set resized 0
  set inserted 0
  global_route -start_incremental
  dict for {net record} $chosen {
    lassign $record net index run share slew
    lassign [lindex $blockages $index] kind name lx ly ux uy
    lassign [net_ends $net] driver port source sinks
    set description [format "%s over %s %s, run %.1f um, %.1f ps" [$net getName] $kind $name $run [expr {$slew * 1e12}]]
    if {$share > 1.0} {
      puts "blockage: $description, longer than its layers allow: no buffer at the edge meets the limit, and the net needs another route"
    }
    if {$driver eq "" || [$net isDoNotTouch]} {
      puts "blockage: $description, left alone: no single driver, or do-not-touch"
      continue
    }

    # Find the point just outside the blockage's edge nearest the driver
    lassign $source x y
    set x [expr {min(max($x, $lx), $ux)}]
    set y [expr {min(max($y, $ly), $uy)}]
    set sides [list \
      [expr {$x - $lx}] [list [expr {$lx - $clearance}] $y] \
      [expr {$ux - $x}] [list [expr {$ux + $clearance}] $y] \
      [expr {$y - $ly}] [list $x [expr {$ly - $clearance}]] \
      [expr {$uy - $y}] [list $x [expr {$uy + $clearance}]]]
    set edge [inside_core [lindex [lsort -integer -stride 2 -index 0 $sides] 1]]
    if {$port || [distance $source $edge] > $near} {
      puts "blockage: $description: [insert_blockage_buffer $buffer $edge $source $sinks]"
      incr inserted
      continue
    }

    # Resize a weaker buffer or inverter at the edge
    set inst [$driver getInst]
    set cell [get_lib_cells -of_objects [sta::db_inst_to_sta $inst]]
    set stronger ""
    if {[get_property $cell is_buffer]} { set stronger $buffer }
    if {[get_property $cell is_inverter]} { set stronger $inverter }
    if {$stronger ne "" && $stronger ne [get_name $cell] && ![$inst isDoNotTouch]} {
      replace_cell [sta::db_inst_to_sta $inst] [lindex [get_lib_cells */$stronger] 0]
      puts "blockage: $description: resized [$inst getName] from [get_name $cell] to $stronger"
      incr resized
      continue
    }
    if {$stronger eq ""} {
      puts "blockage: $description: [insert_blockage_buffer $buffer $edge $source $sinks]"
      incr inserted
      continue
    }

    # Buffer midway along the side that the route runs beside
    lassign [route_side $net [list $lx $ly $ux $uy]] side length
    if {$length < 5 * $dbu} {
      puts [format "blockage: %s, left alone: its driver is at full strength and it runs %.1f um beside the blockage" \
        $description [expr {$length / double($dbu)}]]
      continue
    }
    set farthest [lindex [lsort -integer -decreasing -index 0 [lmap iterm $sinks {
      set place [lrange [$iterm getAvgXY] 1 2]
      list [distance $source $place] $place
    }]] 0 1]
    set x [expr {min(max(([lindex $source 0] + [lindex $farthest 0]) / 2, $lx), $ux)}]
    set y [expr {min(max(([lindex $source 1] + [lindex $farthest 1]) / 2, $ly), $uy)}]
    switch $side {
      west { set x [expr {$lx - $clearance}] }
      east { set x [expr {$ux + $clearance}] }
      south { set y [expr {$ly - $clearance}] }
      north { set y [expr {$uy + $clearance}] }
    }
    puts "blockage: $description, $side of it: [insert_blockage_buffer $buffer [inside_core [list $x $y]] $source $sinks]"
    incr inserted
  }
  puts "blockage: round $round, [dict size $chosen] nets over the limit, $resized drivers resized, $inserted buffers inserted"
  finish_round
  set survey [blockage_survey $blockages $limits $corner]
  if {$resized + $inserted == 0 || $round == 3 || ![dict size [nets_over $survey $target]]} break
  report_timing_figures "after round $round" $corner
  report_survey "after round $round" $survey $blockages $target
}

# Measure after the repair
report_timing_figures after $corner
report_survey after $survey $blockages $target
dict for {net record} [nets_over $survey $target] {
  lassign $record net index run share slew pin
  puts [format "blockage: still over: %s over %s, run %.1f um, %.1f ps at %s" [$net getName] \
    [lindex $blockages $index 1] $run [expr {$slew * 1e12}] $pin]
}
