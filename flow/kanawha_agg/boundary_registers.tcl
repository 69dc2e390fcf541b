# Slice boundary registers beside their pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the slice pins that a register's output reaches through inverters and buffers,
# and the cells on the way
proc boundary_pins_ahead {iterm} {
  set pins {}
  set cells {}
  set pending [list $iterm]
  for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
    set next {}
    foreach driver $pending {
      set net [$driver getNet]
      if {$net eq "NULL"} continue
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "agg_slice"} {
          lappend pins $sink
        } elseif {[regexp {^(INV|BUF)} $master]} {
          lappend cells $inst
          lappend next [$inst findITerm Y]
        }
      }
    }
    set pending $next
  }
  list $pins $cells
}

# Return the registers and clock gates that a slice output reaches through logic, and the
# logic on the way
proc boundary_registers_behind {iterm} {
  set registers {}
  set cells {}
  set pending [list $iterm]
  for {set depth 0} {$depth < 4 && [llength $pending]} {incr depth} {
    set next {}
    foreach driver $pending {
      set net [$driver getNet]
      if {$net eq "NULL"} continue
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master findMTerm CLK] ne "NULL"} {
          # Leave the clock gates to placement, which puts each amid its registers
          if {![string match ICG* [$master getName]] && $inst ni $registers} { lappend registers $inst }
          continue
        }
        if {$inst in $cells} continue
        lappend cells $inst
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} { lappend next $pin }
        }
      }
    }
    set pending $next
  }
  list $registers $cells
}

# Return the logic that drives a register's data input and drives nothing else, back to
# the registers, slices and nets that fan out further
proc boundary_cone_behind {iterm} {
  set cells {}
  set pending [list $iterm]
  while {[llength $pending]} {
    set pending [lassign $pending sink]
    set net [$sink getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue

    # Scan inputs still share the data nets until the chains are stitched
    set loads [lsort -unique [lmap load [$net getITerms] { expr {[$load isInputSignal] ? [[$load getInst] getName] : [continue]} }]]
    if {[llength $loads] != 1} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || $inst in $cells} continue
    lappend cells $inst
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} { lappend pending $pin }
    }
  }
  return $cells
}

# Return the middle of a pin's shapes in microns
proc boundary_pin_x {iterm} {
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Put cells into a region of the given box in microns, made on first use
proc boundary_region {name box cells} {
  set block [ord::get_db_block]
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    $region setRegionType INCLUSIVE
  }
  foreach inst $cells {
    if {[$inst getRegion] eq "NULL"} { $region addInst $inst }
  }
}

# Find the slices' band edges: the north row's pins face south, the south row's north
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "agg_slice"} continue
  regexp {u_slice([0-3])$} [$inst getName] -> index
  set box [$inst getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    dict set slices $index [list $x $width south [expr {[$box yMin] / double($dbu)}]]
  } else {
    dict set slices $index [list $x $width north [expr {[$box yMax] / double($dbu)}]]
  }
}
if {[dict size $slices] != 4} { error "boundary: found [dict size $slices] slices, not 4" }
set ::boundary_slices $slices

# Keep each boundary register of the top within a sixteenth of the slice's width of the
# slice pin that it drives or takes, 2 to 12 um off the slice's edge, with the buffers,
# inverters and decode logic between them: the transit registers ahead of the operation
# inputs and the pull capture registers behind the pull outputs. One region over the
# whole edge let the transit registers gather at its west end, toward the crossbar, and
# the slice's far lanes then got up to 551 ps of wire and clock from their transit
# register on run B14.
set ::boundary_segments 16
proc boundary_box {slice segment} {
  lassign [dict get $::boundary_slices $slice] slice_x width side edge
  set step [expr {$width / $::boundary_segments}]
  set lx [expr {$slice_x + $segment * $step}]
  if {$side eq "south"} {
    return [list $lx [expr {$edge - 12.0}] [expr {$lx + $step}] [expr {$edge - 2.0}]]
  }
  list $lx [expr {$edge + 2.0}] [expr {$lx + $step}] [expr {$edge + 12.0}]
}
proc boundary_segment {slice iterm} {
  lassign [dict get $::boundary_slices $slice] slice_x width
  set step [expr {$width / $::boundary_segments}]
  expr {min($::boundary_segments - 1, max(0, int(([boundary_pin_x $iterm] - $slice_x) / $step)))}
}

# Transit registers, by the operation input that each drives
set transit 0
set unplaced {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_request_crossbar\.g_slice\[([0-3])\]\.transit_(word|valid)} $name -> index]} continue
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
  set output [$inst findITerm QN]
  if {$output eq "NULL"} { set output [$inst findITerm Q] }
  lassign [boundary_pins_ahead $output] pins cells
  if {![llength $pins]} {
    lappend unplaced $name
    continue
  }
  set segment [boundary_segment $index [lindex $pins 0]]
  boundary_region boundary_${index}_$segment [boundary_box $index $segment] [concat [list $inst] $cells]
  incr transit
}
if {[llength $unplaced]} {
  error "boundary: [llength $unplaced] transit registers reach no slice pin, [lindex $unplaced 0] first"
}

# Capture registers, by the pull output that each takes, with the logic from the pin
set capture 0
foreach index [dict keys $slices] {
  set slice [$block findInst u_slice$index]
  foreach iterm [$slice getITerms] {
    if {![$iterm isOutputSignal] || ![string match pull_* [[$iterm getMTerm] getName]]} continue
    lassign [boundary_registers_behind $iterm] registers cells
    foreach register $registers {
      if {[string match *response_register* [$register getName]]} {
        error "boundary: [[$iterm getMTerm] getName] of u_slice$index reaches a response crossbar register, not a capture register"
      }
    }
    if {![llength $registers]} {
      error "boundary: [[$iterm getMTerm] getName] of u_slice$index reaches no register"
    }
    set segment [boundary_segment $index $iterm]
    boundary_region boundary_${index}_$segment [boundary_box $index $segment] [concat $registers $cells]
    incr capture [llength $registers]
  }
}
puts "boundary: $transit transit and $capture capture registers in regions under their slice pins"

# Keep each response crossbar register, with the selection logic that serves it alone,
# halfway between the middle of its four capture registers and the response buffers'
# strip: ports 0 and 1 north of the keep-out, ports 2 and 3 south of it, each port in a
# row of regions 10 um deep. Left to placement, they stood in the band's east end, up to
# 380 um from the western capture registers, and that path missed setup by 164 ps on
# the first layout with the capture stage.
set keepout {}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} continue
  set box [$blockage getBBox]
  if {abs(([$box xMax] - [$box xMin]) / double($dbu) - 50.0) < 0.5} {
    set keepout [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
if {![llength $keepout]} { error "boundary: no 50 um keep-out found" }
lassign $keepout keepout_ly keepout_uy
set strip_x 0.0
dict for {index place} $slices {
  lassign $place slice_x width
  set strip_x [expr {max($strip_x, $slice_x + $width)}]
}
set response_rows {
  0 {2.0 12.0}
  1 {12.0 22.0}
  2 {-12.0 -2.0}
  3 {-22.0 -12.0}
}
set targets {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_response_crossbar\.g_port\[([0-3])\]\.response_register\[([0-9]+)\]} $name -> port bit]} continue
  set pin [expr {$bit < 512 ? "pull_sums\[$bit\]" : ($bit < 640 ? "pull_versions\[[expr {$bit - 512}]\]" : "pull_tag\[[expr {$bit - 640}]\]")}]
  set sum 0.0
  foreach index {0 1 2 3} {
    set iterm [[$block findInst u_slice$index] findITerm $pin]
    if {$iterm eq "NULL"} { error "boundary: u_slice$index has no pin $pin" }
    set sum [expr {$sum + [boundary_pin_x $iterm]}]
  }
  set middle [expr {$sum / 4.0}]
  lappend targets [list $inst $port [expr {($middle + $strip_x) / 2.0}]]
}
if {[llength $targets] != 4 * 656} { error "boundary: found [llength $targets] response registers, not [expr {4 * 656}]" }
set xs [lmap target $targets { lindex $target 2 }]
set response_lx [expr {floor([tcl::mathfunc::min {*}$xs]) - 1.0}]
set response_ux [expr {ceil([tcl::mathfunc::max {*}$xs]) + 1.0}]
set step [expr {($response_ux - $response_lx) / $::boundary_segments}]
set response_cells 0
foreach target $targets {
  lassign $target inst port x
  set segment [expr {min($::boundary_segments - 1, int(($x - $response_lx) / $step))}]
  lassign [dict get $response_rows $port] low high
  set base [expr {$port < 2 ? $keepout_uy : $keepout_ly}]
  set lx [expr {$response_lx + $segment * $step}]
  set box [list $lx [expr {$base + $low}] [expr {$lx + $step}] [expr {$base + $high}]]
  set cells [concat [list $inst] [boundary_cone_behind [$inst findITerm D]]]
  boundary_region response_mux_${port}_$segment $box $cells
  incr response_cells [llength $cells]
}
puts [format "boundary: %d response registers and %d cells of their selection in regions, x %.1f to %.1f um" \
  [llength $targets] [expr {$response_cells - [llength $targets]}] $response_lx $response_ux]
