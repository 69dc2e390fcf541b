# Credit return relays

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set relay_master [$db findMaster BUFx12f_ASAP7_75t_L]
set relay_step [expr {60 * $dbu}]

# Return the middle of an instance
proc relay_middle {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The band's keep-out takes no cell: a relay that would fall in it moves past its nearer
# side along the run
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] - [$box xMin] > 40 * $dbu && [$box yMax] - [$box yMin] > 30 * $dbu} {
    lappend keepouts $box
  }
}

# Give each credit return a chain of strong relays, kept from repair. The return runs
# from the response buffer in the east strip to the port's credit count at the west end
# of the band in one cycle, about 520 um for ports 0 and 3, and left to repair it became
# a string of small buffers, 850 ps at the slow corner and the top's worst path. The
# register's scan link stays on its own net, and the buffers that timing-driven placement
# put on the way go where nothing else hangs on them.
foreach port {0 1 2 3} {
  set register [$block findInst "g_response\\\[$port\\\].u_buffer.credit_return\$_DFF_P_"]
  if {$register eq "NULL"} {
    error "credit relays: no credit return register for port $port"
  }
  set output [$register findITerm QN]
  set source [$output getNet]

  # The loads beside the scan link, all in the port's credit count, found through the
  # buffers that timing-driven placement put on the net
  set loads {}
  set buffers {}
  set pending [list $source]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      # Leave scan links where they are, a slice's scan input included, since the
      # chains are stitched by place and one may run from this register into a slice
      set pin_name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $pin_name eq "SI" || [string match scan_in* $pin_name]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  set xs [lmap iterm $loads {lindex [relay_middle [$iterm getInst]] 0}]
  set ys [lmap iterm $loads {lindex [relay_middle [$iterm getInst]] 1}]
  set load_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set load_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [relay_middle $register] from_x from_y

  # Run north or south from the register to the loads' height, then west along the band
  set corners [list [list $from_x $from_y] [list $from_x $load_y] [list $load_x $load_y]]
  set points {}
  set carried 0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set at [expr {$relay_step - $carried}]
    while {$at < $length} {
      set x [expr {$x0 + ($x1 - $x0) * $at / $length}]
      set y [expr {$y0 + ($y1 - $y0) * $at / $length}]
      foreach box $keepouts {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - 4 * $dbu : [$box xMax] + 4 * $dbu}]
        }
      }
      lappend points [list $x $y]
      set at [expr {$at + $relay_step}]
    }
    set carried [expr {$length - ($at - $relay_step)}]
  }

  # Chain the relays from the register and hang the loads on the last
  set net $source
  set index 0
  set relays {}
  foreach point $points {
    lassign $point x y
    set relay [odb::dbInst_create $block $relay_master credit_relay_${port}_$index]
    $relay setLocation [expr {($x - [$relay_master getWidth] / 2) / $site_width * $site_width}] \
      [expr {$y / $row_height * $row_height}]
    $relay setPlacementStatus PLACED
    [$relay findITerm A] connect $net
    set net [odb::dbNet_create $block credit_relay_${port}_${index}_out]
    [$relay findITerm Y] connect $net
    lappend relays $relay
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }

  # Keep the relays and their nets from repair, once every pin is connected
  foreach relay $relays {
    $relay setDoNotTouch 1
    [[$relay findITerm Y] getNet] setDoNotTouch 1
  }

  # Take out the placement's buffers that now drive nothing, last ones first
  set removed 0
  foreach buffer [lreverse $buffers] {
    set out [[$buffer findITerm Y] getNet]
    if {[llength [$out getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      incr removed
    }
  }
  puts [format "credit relays: port %d, %d relays (%d buffers of %d taken out) over %.0f um from (%.1f, %.1f) to %d loads at (%.1f, %.1f)" \
    $port $index $removed [llength $buffers] [expr {(abs($load_x - $from_x) + abs($load_y - $from_y)) / double($dbu)}] \
    [expr {$from_x / double($dbu)}] [expr {$from_y / double($dbu)}] [llength $loads] \
    [expr {$load_x / double($dbu)}] [expr {$load_y / double($dbu)}]]
}
global_connect
