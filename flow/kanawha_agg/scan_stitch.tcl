# Scan chain stitching by place

source [file join [file dirname [info script]] .. common scan_chains.tcl]

set block [ord::get_db_block]

# Chain 4s+k passes through chain k of u_slice<s>; chain 3 of every slice is a ring chain
set chains(core_clk) {}
set chains(ring_clk) {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend chains([expr {$chain % 4 == 3 ? "ring_clk" : "core_clk"}]) $chain
}

# Return the free flop nearest to a point, leaving out synchronizer stages
proc nearest_flop {block names point taken} {
  set best ""
  set best_gap 0
  foreach name $names {
    if {[dict exists $taken $name] || [string match *u_sync.* $name] || [string match *_sync.* $name]} continue
    set gap [scan_distance $point [scan_middle [$block findInst $name]]]
    if {$best eq "" || $gap < $best_gap} {
      set best $name
      set best_gap $gap
    }
  }
  return $best
}

# Return the scan flops of one clock in the stripe order, with the flops behind each clock
# gate kept together, groups in the order of their middle flop. Neighbours behind
# different gates see the skew between the gates' branches, and the first routed top
# took 28,500 hold buffers on such links.
proc scan_order_by_gate {block clock stripe_um} {
  set order [scan_order $block $clock $stripe_um]
  set groups {}
  set place {}
  set index 0
  foreach name $order {
    dict lappend groups [[[[$block findInst $name] findITerm CLK] getNet] getName] $name
    dict set place $name $index
    incr index
  }
  set ranks {}
  dict for {net members} $groups {
    lappend ranks [list [dict get $place [lindex $members [expr {[llength $members] / 2}]]] $net]
  }
  set result {}
  foreach rank [lsort -integer -index 0 $ranks] {
    lappend result {*}[dict get $groups [lindex $rank 1]]
  }
  puts "scan: $clock flops in [dict size $groups] groups by clock net"
  return $result
}

# Sort free flops into square buckets of 20 um, for the corridor search
proc scan_buckets {block names taken} {
  set size [expr {20 * [$block getDbUnitsPerMicron]}]
  set buckets [dict create size $size]
  foreach name $names {
    if {[dict exists $taken $name] || [string match *_sync.* $name] || [string match *first_stage* $name] || [string match *data_out* $name]} continue
    lassign [scan_middle [$block findInst $name]] x y
    dict lappend buckets "[expr {$x / $size}],[expr {$y / $size}]" [list $name $x $y]
  }
  return $buckets
}

# Take the free flop nearest to a point within a reach, or return an empty string
proc scan_take_near {bucketsVar takenVar point reach} {
  upvar $bucketsVar buckets $takenVar taken
  set size [dict get $buckets size]
  lassign $point x y
  set best ""
  set best_gap $reach
  for {set bx [expr {($x - $reach) / $size}]} {$bx <= ($x + $reach) / $size} {incr bx} {
    for {set by [expr {($y - $reach) / $size}]} {$by <= ($y + $reach) / $size} {incr by} {
      if {![dict exists $buckets "$bx,$by"]} continue
      foreach entry [dict get $buckets "$bx,$by"] {
        lassign $entry name fx fy
        if {[dict exists $taken $name]} continue
        set gap [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$gap <= $best_gap} {
          set best $name
          set best_gap $gap
        }
      }
    }
  }
  if {$best ne ""} { dict set taken $best 1 }
  return $best
}

# Return flops along an L from one point to another, taking the vertical or the
# horizontal leg first
proc scan_corridor {block bucketsVar takenVar from to first} {
  upvar $bucketsVar buckets $takenVar taken
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {40 * $dbu}]
  set reach [expr {25 * $dbu}]
  lassign $from x0 y0
  lassign $to x1 y1
  set corner [expr {$first eq "vertical" ? [list $x0 $y1] : [list $x1 $y0]}]
  set points {}
  foreach {a b} [list $from $corner $corner $to] {
    set length [scan_distance $a $b]
    set count [expr {$length / $step}]
    for {set index 1} {$index <= $count} {incr index} {
      set share [expr {double($index) / ($count + 1)}]
      lappend points [list [expr {round([lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0]))}] \
        [expr {round([lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1]))}]]
    }
  }
  set names {}
  foreach point $points {
    set name [scan_take_near buckets taken $point $reach]
    if {$name ne ""} { lappend names $name }
  }
  return $names
}

# Give every chain a head run before its slice and a tail run after it, so that each
# chain begins and ends on flops of the top. Four anchor flops a chain sit next to its
# scan ports and its slice's scan pins, so that the long links run between flops of the
# top, which have the whole period. Runs go to the slots nearest to them.
foreach clock {core_clk ring_clk} {
  set order [scan_order_by_gate $block $clock 20.0]
  set taken {}
  foreach chain $chains($clock) {
    set slice [$block findInst u_slice[expr {$chain / 4}]]
    set pin [expr {$chain % 4}]
    set targets [list [scan_middle [$block findBTerm "scan_in\[$chain\]"]] \
      [scan_middle [$slice findITerm "scan_in\[$pin\]"]] \
      [scan_middle [$slice findITerm "scan_out\[$pin\]"]] \
      [scan_middle [$block findBTerm "scan_out\[$chain\]"]]]
    set anchors($chain) {}
    foreach target $targets {
      set name [nearest_flop $block $order $target $taken]
      dict set taken $name 1
      lappend anchors($chain) $name
    }
  }

  # Lay a corridor of flops from each scan port's anchor to its slice's anchor and back,
  # north through the west strip and then along the band, one flop every 40 um, so that
  # no link spans the die. Points with no free flop within 25 um are passed by.
  set buckets [scan_buckets $block $order $taken]
  foreach chain $chains($clock) {
    lassign $anchors($chain) port_in slice_in slice_out port_out
    set corridor($chain,head) [scan_corridor $block buckets taken \
      [scan_middle [$block findInst $port_in]] [scan_middle [$block findInst $slice_in]] vertical]
    set corridor($chain,tail) [scan_corridor $block buckets taken \
      [scan_middle [$block findInst $slice_out]] [scan_middle [$block findInst $port_out]] horizontal]
  }
  set rest [lmap name $order {expr {[dict exists $taken $name] ? [continue] : $name}}]
  set runs [scan_cut $rest [expr {2 * [llength $chains($clock)]}]]

  # Pair runs and slots, nearest first
  set slots {}
  foreach chain $chains($clock) {
    lassign $anchors($chain) port_in slice_in slice_out port_out
    lappend slots [list $chain head [scan_middle [$block findInst $slice_in]]]
    lappend slots [list $chain tail [scan_middle [$block findInst $slice_out]]]
  }
  set pairs {}
  set run_index 0
  foreach run $runs {
    set points [lmap name $run {scan_middle [$block findInst $name]}]
    set count [llength $points]
    set centre [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
    set slot_index 0
    foreach slot $slots {
      lappend pairs [list [scan_distance $centre [lindex $slot 2]] $run_index $slot_index]
      incr slot_index
    }
    incr run_index
  }
  set used_runs {}
  set used_slots {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair - run_index slot_index
    if {$run_index in $used_runs || $slot_index in $used_slots} continue
    lappend used_runs $run_index
    lappend used_slots $slot_index
    lassign [lindex $slots $slot_index] chain kind
    set assigned($chain,$kind) [lindex $runs $run_index]
  }

  foreach chain $chains($clock) {
    set slice [$block findInst u_slice[expr {$chain / 4}]]
    set pin [expr {$chain % 4}]
    set slice_input [$slice findITerm "scan_in\[$pin\]"]
    set slice_output [$slice findITerm "scan_out\[$pin\]"]
    lassign $anchors($chain) port_in slice_in slice_out port_out
    set head_from [scan_middle [$block findInst [lindex [concat [list $port_in] $corridor($chain,head)] end]]]
    set tail_to [scan_middle [$block findInst [lindex [concat $corridor($chain,tail) [list $port_out]] 0]]]
    set head [scan_orient $block $assigned($chain,head) $head_from [scan_middle [$block findInst $slice_in]]]
    set tail [scan_orient $block $assigned($chain,tail) [scan_middle [$block findInst $slice_out]] $tail_to]
    set head [concat [list $port_in] $corridor($chain,head) $head [list $slice_in]]
    set tail [concat [list $slice_out] $tail $corridor($chain,tail) [list $port_out]]

    # Insert the head run between the scan input and the slice
    set entry [$slice_input getNet]
    $slice_input disconnect
    $slice_input connect [scan_link $block $entry $head]

    # Insert the tail run between the slice and the scan output, whose loads move to the
    # last flop of the run
    set exit [$slice_output getNet]
    set loads [lsearch -all -inline -not [$exit getITerms] $slice_output]
    set ports [$exit getBTerms]
    set last [scan_link $block $exit $tail]
    foreach load $loads {
      $load disconnect
      $load connect $last
    }
    foreach port $ports {
      $port disconnect
      $port connect $last
    }
    puts "scan: chain $chain, $clock, [llength $head] flops before u_slice[expr {$chain / 4}] and [llength $tail] after, [llength $corridor($chain,head)] and [llength $corridor($chain,tail)] of them in corridors"
  }
}
