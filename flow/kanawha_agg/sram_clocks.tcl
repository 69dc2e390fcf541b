# Clock lead of the ingress SRAMs

set block [ord::get_db_block]

# Return the mean of a clock's early and late rising arrival at a pin at the slow corner
proc sram_lead_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "sram clocks: no arrival of core_clk at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Return the mean clock arrival of the flops that feed an SRAM or take its outputs
proc sram_lead_flops {sram} {
  set name [$sram getName]
  set pins {}
  foreach pin [get_fanin -to [get_pins $name/*_in*] -startpoints_only] {
    # Ports have no cell and no clock arrival
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
    if {[string match SDFH* [get_property $cell ref_name]]} {
      lappend pins "[get_full_name $cell]/CLK"
    }
  }
  foreach pin [get_fanout -from [get_pins $name/rdata_out*] -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[string match SDFH* [get_property $cell ref_name]]} {
      lappend pins "[get_full_name $cell]/CLK"
    }
  }
  set pins [lsort -unique $pins]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [sram_lead_arrival [get_pins $pin]]}]
  }
  if {![llength $pins]} {
    error "sram clocks: no flop around [$sram getName]"
  }
  expr {$sum / [llength $pins]}
}

# Find the clock gate in front of each SRAM clock pin, through the buffers that the tree
# builder put behind it
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  foreach pin {rclk wclk} {
    set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "sram clocks: no clock gate in front of [$inst getName]/$pin"
    }
    lappend sram_gates [list [$driver getInst] $inst $pin]
  }
}
if {![llength $sram_gates]} {
  error "sram clocks: no SRAM clock pin"
}

# Move each gate that leads by less than the window's floor one level up its tree, and
# measure again, until every gate leads by the floor. The tree builder balances the
# gates against the registers, so without this the SRAM pins, a gate's delay further
# down, come after the flops (up to 16 ps behind in the first routed top).
set sram_lead_floor 31.0
set sram_lead_ceiling 39.0
proc sram_lead_of {entry} {
  lassign $entry gate sram pin
  expr {[sram_lead_flops $sram] - [sram_lead_arrival [get_pins "[$sram getName]/$pin"]]}
}
set before [lmap entry $sram_gates {sram_lead_of $entry}]
set moves 0
for {set round 1} {$round <= 6} {incr round} {
  set moved 0
  foreach entry $sram_gates {
    if {[sram_lead_of $entry] >= $sram_lead_floor} continue
    set gate [lindex $entry 0]
    set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set net [[[$driver getInst] findITerm A] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
    incr moved
  }
  if {!$moved} break
  incr moves $moved
  estimate_parasitics -placement
}

# Put pad buffers in front of the gates that now lead by more than the window's ceiling,
# and measure again each round. A pad that takes a gate under the floor gets a faster
# size, and goes again if the fastest still does; a gate still over the ceiling gets a
# second pad, up to three.
set pad_sizes {BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set pads 0
set pads_of {}
set settled {}
for {set round 1} {$round <= 10} {incr round} {
  set changes 0
  foreach entry $sram_gates {
    set gate [lindex $entry 0]
    set name [$gate getName]
    if {[dict exists $settled $name]} continue
    set lead [sram_lead_of $entry]
    set chain [expr {[dict exists $pads_of $name] ? [dict get $pads_of $name] : {}}]
    if {$lead > $sram_lead_ceiling && [llength $chain] < 3} {
      set input [$gate findITerm CLK]
      set net [$input getNet]
      set pad [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $pad_sizes 0]] sram_clock_pad_[incr pads]]
      $pad setLocation {*}[$gate getLocation]
      $pad setPlacementStatus PLACED
      set pad_net [odb::dbNet_create $block sram_clock_pad_${pads}_out]
      $pad_net setSigType CLOCK
      [$pad findITerm Y] connect $pad_net
      [$pad findITerm A] connect $net
      $input disconnect
      $input connect $pad_net
      dict lappend pads_of $name $pad
      incr changes
    } elseif {$lead < $sram_lead_floor && [llength $chain]} {
      set pad [lindex $chain end]
      set size [lsearch -exact $pad_sizes [[$pad getMaster] getName]]
      if {$size < [llength $pad_sizes] - 1} {
        $pad swapMaster [[ord::get_db] findMaster [lindex $pad_sizes [expr {$size + 1}]]]
      } else {
        # Take the last pad out again and leave the gate as it was before it
        set input [$gate findITerm CLK]
        set net [[$pad findITerm A] getNet]
        $input disconnect
        $input connect $net
        set pad_net [[$pad findITerm Y] getNet]
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
        dict set pads_of $name [lrange $chain 0 end-1]
        dict set settled $name 1
      }
      incr changes
    }
  }
  if {!$changes} break
  global_connect
  estimate_parasitics -placement
}
set pads 0
dict for {name chain} $pads_of {
  incr pads [llength $chain]
}

# Split the moved gates and pads off any net whose sinks now see more than the aim at the
# slow corner. They go behind a strong buffer at their middle, fed from the same net as
# the overloaded driver, so that they keep its arrival. In run B12 one leaf net took 16
# loads over 93 um of the west strip and reached 66 ps against the clocks' 50 ps.
set branch_slew_aim 45.0
set branch_span 60.0
set branch_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
proc sram_branch_order {first second} {
  lassign [[$first getInst] getLocation] first_x first_y
  lassign [[$second getInst] getLocation] second_x second_y
  expr {$first_y != $second_y ? ($first_y < $second_y ? -1 : 1) : ($first_x < $second_x ? -1 : ($first_x > $second_x))}
}

# Return the half perimeter of the box around a list of pins' cells, in um
proc sram_span {iterms} {
  set xs [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}
}
set branches 0
for {set round 1} {$round <= 3} {incr round} {
  set nets {}
  foreach entry $sram_gates {
    set gate [lindex $entry 0]
    set name [$gate getName]
    set input [$gate findITerm CLK]
    if {[dict exists $pads_of $name] && [llength [dict get $pads_of $name]]} {
      set input [[lindex [dict get $pads_of $name] 0] findITerm A]
    }
    dict lappend nets [[$input getNet] getName] $input
  }
  set changes 0
  dict for {net_name inputs} $nets {
    set net [$block findNet $net_name]
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= $branch_slew_aim} continue
    # A net whose every load was moved, a branch's own among them, gains nothing from a
    # sibling driver
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
    if {[llength $inputs] >= $loads} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set feed [[[$driver getInst] findITerm A] getNet]

    # Group the moved loads by place, in order along the strip, so that no branch's
    # loads span more than the branch span. One branch over 158 um of the west strip
    # drove its far gates at 53 ps as extracted on run B14, where the estimate had read
    # it under the aim.
    set ordered [lsort -command [list sram_branch_order] $inputs]
    set groups {}
    set group {}
    foreach iterm $ordered {
      if {[llength $group] && [sram_span [concat $group [list $iterm]]] > $branch_span} {
        lappend groups $group
        set group {}
      }
      lappend group $iterm
    }
    lappend groups $group
    # A branch stands at its loads' middle, or halfway to the feed's driver where that is
    # further than the branch span: in run B20 a branch at its one gate, 150 um from the
    # tree buffer that fed it, read 90.0 ps at its input as extracted with that buffer
    # at the largest size
    set feed_driver [$feed getFirstOutput]
    lassign [[[expr {$feed_driver ne "NULL" ? $feed_driver : $driver}] getInst] getLocation] feed_x feed_y
    set dbu [$block getDbUnitsPerMicron]
    foreach group $groups {
      set x 0
      set y 0
      foreach iterm $group {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      if {abs($x - $feed_x) + abs($y - $feed_y) > $branch_span * $dbu} {
        set x [expr {($x + $feed_x) / 2}]
        set y [expr {($y + $feed_y) / 2}]
      }
      set branch [odb::dbInst_create $block $branch_master sram_clock_branch_[incr branches]]
      $branch setLocation $x $y
      $branch setPlacementStatus PLACED
      set branch_net [odb::dbNet_create $block sram_clock_branch_${branches}_out]
      $branch_net setSigType CLOCK
      [$branch findITerm Y] connect $branch_net
      [$branch findITerm A] connect $feed
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch_net
      }
      puts [format "sram clocks: %s reached %.1f ps, %d gates and pads moved behind %s, over %.1f um" \
        $net_name $worst [llength $group] [$branch getName] [sram_span $group]]
    }
    incr changes
  }
  if {!$changes} break
  global_connect
  estimate_parasitics -placement
}

# Give a gate whose output or input edge is still over the aim a stronger size, or its
# driver one, since repair leaves clock nets alone. In run B13 the single-strength gates
# drove their first tree buffer at up to 52 ps as extracted. The drivers' sizes start at
# the smallest pad, because a padded gate's input is driven by its last pad, and the net
# into a gate's first pad is judged as well.
set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}
set driver_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc sram_worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
  }
  return $worst
}
proc sram_upsize {inst sizes} {
  set at [lsearch -exact $sizes [[$inst getMaster] getName]]
  if {$at < 0 || $at == [llength $sizes] - 1} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$at + 1}]]]
  return 1
}
set resized_gates 0
for {set round 1} {$round <= 3} {incr round} {
  set changes 0
  foreach entry $sram_gates {
    set gate [lindex $entry 0]
    if {[sram_worst_load_slew [[$gate findITerm GCLK] getNet]] > $branch_slew_aim} {
      incr changes [sram_upsize $gate $gate_sizes]
    }
    set inputs [list [$gate findITerm CLK]]
    set name [$gate getName]
    if {[dict exists $pads_of $name] && [llength [dict get $pads_of $name]]} {
      lappend inputs [[lindex [dict get $pads_of $name] 0] findITerm A]
    }
    foreach input $inputs {
      set input_net [$input getNet]
      set driver [$input_net getFirstOutput]
      if {$driver ne "NULL" && [sram_worst_load_slew $input_net] > $branch_slew_aim} {
        incr changes [sram_upsize [$driver getInst] $driver_sizes]
      }
    }
  }

  # The nets that feed the branch buffers too: a branch stands at its loads, and in run
  # B19 one fed from a tree buffer 150 um away read 98.8 ps at its input as extracted
  for {set index 1} {$index <= $branches} {incr index} {
    set feed [[[$block findInst sram_clock_branch_$index] findITerm A] getNet]
    set driver [$feed getFirstOutput]
    if {$driver ne "NULL" && [sram_worst_load_slew $feed] > $branch_slew_aim} {
      incr changes [sram_upsize [$driver getInst] $driver_sizes]
    }
  }
  if {!$changes} break
  incr resized_gates $changes
  estimate_parasitics -placement
}
puts "sram clocks: $resized_gates gates and drivers given a stronger size for their edges"

# Report the leads
set after {}
foreach entry $sram_gates {
  lassign $entry gate sram pin
  lappend after [expr {[sram_lead_flops $sram] - [sram_lead_arrival [get_pins "[$sram getName]/$pin"]]}]
}
foreach entry $sram_gates after_lead $after {
  lassign $entry gate sram pin
  puts [format "sram clocks: %s %s %.1f ps ahead" [string map {\\ {}} [$sram getName]] $pin $after_lead]
}
puts [format "sram clocks: %d moves of %d SRAM clock gates up the tree, %d pad buffers and %d branch buffers; leads %.1f to %.1f ps before, %.1f to %.1f ps after, as estimated at the slow corner" \
  $moves [llength $sram_gates] $pads $branches [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
  [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
