# SRAM clock distribution

# The SRAM clock gates get a distribution of their own, built off the core clock and hung
# on the clock pin once the register tree stands, so that the SRAM pins can arrive ahead
# of the flops around them. Left to the tree builder, the gated SRAM pins are balanced
# against the flops, and the 50 ps hold of the SRAM inputs then needs a delay cell on
# nearly every input.

source [file join [file dirname [info script]] sram_columns.tcl]

# Return the SRAM pin on a gated clock net, directly or behind the SRAM clock's drive
# buffer, as {SRAM pin-name}, or an empty list
proc sram_pin_on {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list $inst [[$iterm getMTerm] getName]]
    }
    if {[string match sram_clock_drive_* [$inst getName]] && [$iterm isInputSignal]} {
      return [sram_pin_on [[$inst findITerm Y] getNet]]
    }
  }
  return {}
}

# Return the clock gates that drive an SRAM clock pin
proc sram_clock_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[llength [sram_pin_on [[$inst findITerm GCLK] getNet]]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Return the SRAM that a clock gate drives and the name of its clock pin there
proc sram_behind_gate {gate} {
  set found [sram_pin_on [[$gate findITerm GCLK] getNet]]
  if {![llength $found]} {
    error "sram clocks: [$gate getName] drives no SRAM"
  }
  return $found
}

# Return the loads of a buffer's output
proc buffer_loads {buffer} {
  set loads {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# Return the SRAM clock gates behind a buffer of the distribution
proc gates_behind {buffer} {
  set gates {}
  foreach load [buffer_loads $buffer] {
    if {[string match ICG* [[$load getMaster] getName]]} {
      lappend gates $load
    } else {
      lappend gates {*}[gates_behind $load]
    }
  }
  return $gates
}

# Return the middle of an instance in database units
proc inst_middle {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Return the timer's pin of an instance
proc timing_pin {inst pin} {
  get_pins "[$inst getName]/$pin"
}

# Return the rising arrival of a clock at a pin in one corner, midway between early and late
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "sram clocks: no arrival of $clock at [get_full_name $pin] in $corner"
  }
  expr {($early + $late) / 2.0}
}

# Return {clock pin: latency} of every flop of a clock in one corner
proc flop_latencies {clock corner} {
  set latencies {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    dict set latencies [get_full_name $pin] [clock_arrival $pin $clock $corner]
  }
  return $latencies
}

# Return the clock pins of the flops that feed an SRAM's inputs or take its outputs
proc flops_around_sram {sram} {
  set name [$sram getName]
  set pins {}
  foreach pin [get_fanin -to [get_pins $name/*_in*] -startpoints_only] {
    lappend pins [get_full_name $pin]
  }
  foreach pin [get_fanout -from [get_pins $name/rdata_out*] -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[string match SDFH* [get_property $cell ref_name]]} {
      lappend pins "[get_full_name $cell]/CLK"
    }
  }
  lsort -unique $pins
}

# Return the mean latency of the named pins
proc mean_latency {latencies pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    if {[dict exists $latencies $pin]} {
      set sum [expr {$sum + [dict get $latencies $pin]}]
      incr count
    }
  }
  if {$count == 0} {
    error "sram clocks: none of [llength $pins] pins has a latency"
  }
  expr {$sum / $count}
}

# Return a new buffer at a point, driving a new net named after it
proc clock_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Return the middle of a list of instances
proc centre_of {insts} {
  set xs [lmap inst $insts {lindex [inst_middle $inst] 0}]
  set ys [lmap inst $insts {lindex [inst_middle $inst] 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Return {gate offset} of every SRAM clock gate in one corner: the mean latency of the
# flops around its SRAM less the arrival at its SRAM pin
proc sram_offsets {gates around corner {latencies {}}} {
  if {![dict size $latencies]} {
    set latencies [flop_latencies core_clk $corner]
  }
  set offsets {}
  foreach gate $gates {
    lassign [sram_behind_gate $gate] sram pin
    set arrival [clock_arrival [timing_pin $sram $pin] core_clk $corner]
    lappend offsets $gate [expr {[mean_latency $latencies [dict get $around [$sram getName]]] - $arrival}]
  }
  return $offsets
}

# Return the input pin of a distribution buffer or clock gate
proc clock_input {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}
}

# Return the clock gates at and behind a buffer or gate of the distribution
proc gates_at {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [list $inst]
  }
  gates_behind $inst
}

# Put a new buffer of the given master in front of an instance's clock input
proc clock_pad {block inst master name} {
  set input [$inst findITerm [clock_input $inst]]
  set net [$input getNet]
  set pad [clock_buffer $block [[ord::get_db] findMaster $master] $name {*}[inst_middle $inst]]
  $input disconnect
  $input connect [[$pad findITerm Y] getNet]
  [$pad findITerm A] connect $net
  return $pad
}

# Swap an instance to the master of a table {master delay} whose delay, against its own
# master's, comes nearest to taking out the excess without going more than the tolerance
# past it. Return 1 if it changed.
proc clock_resize {inst table excess tolerance} {
  set current [[$inst getMaster] getName]
  if {![dict exists $table $current]} {
    return 0
  }
  set best $current
  set best_left $excess
  dict for {master delay} $table {
    set left [expr {$excess - ($delay - [dict get $table $current])}]
    if {$left >= -$tolerance && abs($left) < abs($best_left)} {
      set best $master
      set best_left $left
    }
  }
  if {$best eq $current || abs($best_left) > abs($excess) - 1.0} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  return 1
}

# Report the lead of every SRAM clock pin over the flops around its SRAM, one SRAM a line,
# and the least and most of each bank
proc report_sram_offsets {gates around corner {latencies {}}} {
  set offsets [sram_offsets $gates $around $corner $latencies]
  set by_sram {}
  foreach {gate offset} $offsets {
    lassign [sram_behind_gate $gate] sram pin
    dict set by_sram [$sram getName] $pin $offset
  }
  set banks {}
  foreach name [lsort [dict keys $by_sram]] {
    lassign [sram_column_of $name] column bank
    set pins [dict get $by_sram $name]
    set words {}
    foreach pin [lsort [dict keys $pins]] {
      lappend words [format "%s %.1f" $pin [dict get $pins $pin]]
      dict lappend banks $bank [dict get $pins $pin]
    }
    puts [format "report: SRAM column %d bank %d %s ps ahead at the %s corner (%s)" \
      $column $bank [join $words ", "] $corner [string map {\\ {}} $name]]
  }
  foreach bank [lsort [dict keys $banks]] {
    set values [dict get $banks $bank]
    puts [format "report: SRAM bank %d clock pins %.1f to %.1f ps ahead at the %s corner" \
      $bank [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $corner]
  }
  return $offsets
}
