# SRAM clock distribution, scan chains and clock tree set-up

set hook_dir [file dirname [info script]]
source $hook_dir/sram_clocks.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set clock_pin [$block findBTerm core_clk]

# Take the SRAM clock gates off the core clock and stand each one beside its pin, past
# the SRAM's halo
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_L]
set drive_master [$db findMaster BUFx24_ASAP7_75t_L]
set drives 0
set halo [expr {round(2.2 * [$block getDbUnitsPerMicron])}]
set groups {}
foreach gate [sram_clock_gates $block] {
  lassign [sram_behind_gate $gate] sram pin
  lassign [[$sram findITerm $pin] getAvgXY] found pin_x pin_y
  set box [$sram getBBox]
  [$gate findITerm CLK] disconnect
  $gate swapMaster $gate_master
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $halo - [$gate_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $gate setLocation [expr {$x / $site_width * $site_width}] [expr {$pin_y - [$gate_master getHeight] / 2}]
  lassign [sram_column_of [$sram getName]] column bank
  dict lappend groups "$column [expr {$bank / 2}]" $gate

  # Drive the SRAM clock pin from a strong buffer beside it, the gate one row off. Driving
  # the 25 fF of the pin itself, the gates' output edges read 50.7 to 53.3 ps at the slow
  # corner on sign-off's extraction of the third pass, over the clock nets' 50 ps, for
  # every size but ICGx8DC in LVT, which the final trim then could not use.
  set drive [odb::dbInst_create $block $drive_master sram_clock_drive_[incr drives]]
  $drive setLocation [expr {$x / $site_width * $site_width}] [expr {$pin_y - [$gate_master getHeight] / 2}]
  $drive setPlacementStatus PLACED
  $gate setLocation [expr {$x / $site_width * $site_width}] [expr {$pin_y + [$gate_master getHeight] / 2}]
  set pin_iterm [$sram findITerm $pin]
  set gated_net [$pin_iterm getNet]
  set drive_net [odb::dbNet_create $block sram_clock_drive_${drives}_out]
  $drive_net setSigType CLOCK
  $pin_iterm disconnect
  $pin_iterm connect $drive_net
  [$drive findITerm Y] connect $drive_net
  [$drive findITerm A] connect $gated_net
}

# Give the gates of each half column a branch buffer
set branch_master [$db findMaster BUFx24_ASAP7_75t_L]
set hubs {}
dict for {key gates} $groups {
  lassign $key column half
  set branch [clock_buffer $block $branch_master sram_clock_branch_${column}_$half {*}[centre_of $gates]]
  foreach gate $gates {
    [$gate findITerm CLK] connect [[$branch findITerm Y] getNet]
  }
  set side [expr {[lindex [inst_middle $branch] 0] < [lindex [inst_middle $clock_pin] 0] ? "west" : "east"}]
  dict lappend hubs "$half $side" $branch
}

# Drive the branches of each half and side from a hub, the two hubs of each half from a
# trunk between them, and both trunks from one root beside the clock pin, whose input
# stays open until the register tree stands. The upper trunk stands 130 um from the root
# and gets a relay halfway, since that wire alone leaves an edge of 80 ps at the trunk.
set hub_master [$db findMaster BUFx24_ASAP7_75t_L]
set trunks {}

# Stand each hub eight rows above the middle of its branches, where it would otherwise
# share a supply rail end with the branch buffer there. The pair drew 4 mV of static
# drop at one rail end, nearly the whole of the slice's share.
set hub_rise [expr {8 * [$hub_master getHeight]}]
dict for {key branches} $hubs {
  lassign $key half side
  lassign [centre_of $branches] hub_x hub_y
  set hub [clock_buffer $block $hub_master sram_clock_hub_${half}_$side $hub_x [expr {$hub_y + $hub_rise}]]
  foreach branch $branches {
    [$branch findITerm A] connect [[$hub findITerm Y] getNet]
  }
  dict lappend trunks $half $hub
}
lassign [inst_middle $clock_pin] pin_x pin_y
set root [clock_buffer $block $hub_master sram_clock_root $pin_x [expr {$pin_y + 2 * [$hub_master getHeight]}]]
set relay_um 80.0
dict for {half hub_insts} $trunks {
  lassign [centre_of $hub_insts] hub_x hub_y
  set trunk [clock_buffer $block $hub_master sram_clock_trunk_$half $pin_x $hub_y]
  foreach hub $hub_insts {
    [$hub findITerm A] connect [[$trunk findITerm Y] getNet]
  }
  set driver $trunk
  if {($hub_y - $pin_y) / double([$block getDbUnitsPerMicron]) > $relay_um} {
    set driver [clock_buffer $block $hub_master sram_clock_relay_$half $pin_x [expr {($pin_y + $hub_y) / 2}]]
    [$trunk findITerm A] connect [[$driver findITerm Y] getNet]
  }
  [$driver findITerm A] connect [[$root findITerm Y] getNet]
}
puts "sram clocks: [dict size $groups] branches, [dict size $hubs] hubs and [dict size $trunks] trunks for [llength [concat {*}[dict values $groups]]] clock gates, off core_clk until the tree stands"

# Stitch the scan chains and buffer the scan enable, which reuse some of the names above
set sram_groups $groups
source $hook_dir/scan_stitch.tcl
source $hook_dir/../common/scan_enable_tree.tcl

# Give the SRAM clock gates' test enables a tree of their own from the scan enable's
# port buffer, shaped like the SRAM clock distribution. The gates are clocked about 90 ps
# ahead of the flops, so the enable has that much less time to reach them, and through
# the flops' tree it missed them by 13 ps.
set enable_master [$db findMaster BUFx12f_ASAP7_75t_L]
set enable_bterm [$block findBTerm scan_en]
set enable_net [$enable_bterm getNet]
set enable_loads [$enable_net getITerms]
set enable_port_buffer [[lindex $enable_loads 0] getInst]
if {[llength $enable_loads] == 1 && [string match BUF* [[$enable_port_buffer getMaster] getName]]} {
  set enable_net [[$enable_port_buffer findITerm Y] getNet]
}
proc enable_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $net
  return $inst
}
set enable_hubs {}
dict for {key gates} $sram_groups {
  lassign $key column half
  lassign [centre_of $gates] x y
  set branch [enable_buffer $block $enable_master sram_enable_branch_${column}_$half $x [expr {$y - $hub_rise}]]
  foreach gate $gates {
    set input [$gate findITerm SE]
    $input disconnect
    $input connect [[$branch findITerm Y] getNet]
  }
  set side [expr {$x < [lindex [inst_middle $clock_pin] 0] ? "west" : "east"}]
  dict lappend enable_hubs "$half $side" $branch
}
set enable_trunks {}
dict for {key branches} $enable_hubs {
  lassign $key half side
  lassign [centre_of $branches] x y
  set hub [enable_buffer $block $enable_master sram_enable_hub_${half}_$side $x [expr {$y - $hub_rise}]]
  foreach branch $branches {
    [$branch findITerm A] connect [[$hub findITerm Y] getNet]
  }
  dict lappend enable_trunks $half $hub
}
lassign [inst_middle $enable_bterm] enable_x enable_y
set enable_root [enable_buffer $block $enable_master sram_enable_root $enable_x [expr {$enable_y + 2 * [$enable_master getHeight]}]]
dict for {half hubs_of_half} $enable_trunks {
  lassign [centre_of $hubs_of_half] x y
  set trunk [enable_buffer $block $enable_master sram_enable_trunk_$half $enable_x $y]
  foreach hub $hubs_of_half {
    [$hub findITerm A] connect [[$trunk findITerm Y] getNet]
  }
  set driver $trunk
  if {($y - $enable_y) / double([$block getDbUnitsPerMicron]) > $relay_um} {
    set driver [enable_buffer $block $enable_master sram_enable_relay_$half $enable_x [expr {($enable_y + $y) / 2}]]
    [$trunk findITerm A] connect [[$driver findITerm Y] getNet]
  }
  [$driver findITerm A] connect [[$enable_root findITerm Y] getNet]
}
[$enable_root findITerm A] connect $enable_net
global_connect
puts "sram enables: [dict size $sram_groups] branches, [dict size $enable_hubs] hubs and [dict size $enable_trunks] trunks for the test enables of [llength [concat {*}[dict values $sram_groups]]] clock gates"

# Legalize the moved and added cells
detailed_placement
check_placement

# Price the tree's wires on M5, where its trunks run
set_wire_rc -clock -layer M5

# Build the tree for clock edges of 40 ps. Global routing adds up to 3 ps to the inner
# nets of a tree built for the constraints' 50 ps. The constraints come back after the
# tree.
set_max_transition -clock_path 40 [all_clocks]
