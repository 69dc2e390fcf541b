# Clock net transitions at the slow corner

source [file join [file dirname [info script]] clock_net_pins.tcl]

# Read the inputs named in the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "CLOCK_NET_ERROR no $name given"
  exit 2
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    puts "CLOCK_NET_ERROR cannot read $path"
    exit 2
  }
  return $path
}

set design [setting CLOCK_NETS_DESIGN]
set layout [readable [setting CLOCK_NETS_LAYOUT]]
set spef [readable [setting CLOCK_NETS_SPEF]]
set sdc_file [readable [setting CLOCK_NETS_SDC]]
set libraries [setting CLOCK_NETS_LIBS]
set clocks [setting CLOCK_NETS_CLOCKS "core_clk ring_clk"]
set limit [setting CLOCK_NETS_LIMIT]
set worst_count [setting CLOCK_NETS_WORST 10]
if {![string is double -strict $limit] || $limit <= 0} {
  puts "CLOCK_NET_ERROR CLOCK_NETS_LIMIT is '$limit', not a transition in ps"
  exit 2
}
foreach library $libraries {
  readable $library
}
set lefs {}
if {[file extension $layout] eq ".def"} {
  set lefs [setting CLOCK_NETS_LEFS]
  foreach lef $lefs {
    readable $lef
  }
}
set started [clock seconds]

if {[catch {
  # Read the slow libraries, then the layout
  foreach library $libraries {
    read_liberty $library
  }
  if {[llength $lefs]} {
    foreach lef $lefs {
      read_lef $lef
    }
    read_def $layout
  } else {
    read_db $layout
  }
  set block_name [[ord::get_db_block] getName]
  if {$block_name ne $design} {
    error "the layout is of $block_name, not $design"
  }

  # Annotate the wires and read the functional constraints on the built trees
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  puts [format "CLOCK_NET_INPUTS design=%s layout=%s spef=%s sdc=%s libraries=%d clocks=%s limit_ps=%.1f" \
    $design $layout $spef $sdc_file [llength $libraries] [join $clocks ,] $limit]

  # Walk each clock's network on its own, so that a clock with no net shows
  set nets {}
  foreach clock $clocks {
    set found [clock_network_nets [list $clock]]
    if {![dict size $found]} {
      error "no net of clock $clock"
    }
    set nets [dict merge $nets $found]
  }

  # Fail on a cell on the networks that no library defines, since the timer takes it as
  # an empty box with no pin load
  set empty {}
  dict for {net_name entry} $nets {
    foreach pin [get_pins -quiet -of_objects [lindex $entry 1]] {
      set cell [get_cells -of_objects $pin]
      if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
        lappend empty "[get_full_name $cell] ([get_property $cell ref_name])"
      }
    }
  }
  if {[llength $empty]} {
    error "[llength $empty] cells on the clock nets have no library cell, first [lindex $empty 0]"
  }

  # Fail on a loaded clock net without parasitics, whose transition would be read off no
  # wire. A buffer left with no load (the SRAM clock step moves gates off leaf buffers) has
  # no wire to extract, and is counted apart.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      dict set unannotated $name 1
    }
  }
  set bare {}
  set unloaded 0
  dict for {net_name entry} $nets {
    set net [lindex $entry 1]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {![llength $loads]} {
      incr unloaded
      continue
    }
    set drivers [concat [get_ports -quiet -of_objects $net] \
      [get_pins -quiet -of_objects $net -filter "direction == output"]]
    foreach driver $drivers {
      if {[dict exists $unannotated [get_full_name $driver]]} {
        lappend bare $net_name
      }
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] clock nets have no parasitics, first [lindex $bare 0]"
  }

  # Measure every pin on the networks
  set records [clock_net_slews $nets]
  if {![llength $records]} {
    error "no pin on [dict size $nets] clock nets"
  }

  # Fail on a register clock pin that the walk did not reach, such as one behind a cell
  # that passes the clock on but is neither a buffer, an inverter nor a clock gate
  set reached {}
  foreach record $records {
    dict set reached [lindex $record 0] 1
  }
  set missed {}
  foreach pin [all_registers -clock_pins] {
    if {![dict exists $reached [get_full_name $pin]]} {
      lappend missed [get_full_name $pin]
    }
  }
  if {[llength $missed]} {
    error "[llength $missed] register clock pins lie off the walked clock nets, first [lindex $missed 0]"
  }

  # Print each pin over the limit
  set over 0
  foreach record $records {
    lassign $record pin kind cell net clock slew edge
    if {$slew <= $limit} break
    incr over
    puts [format "CLOCK_NET_OVER pin=%s kind=%s cell=%s net=%s clock=%s edge=%s slew_ps=%.2f" \
      $pin $kind $cell $net $clock $edge $slew]
  }

  # Print the worst pins, over the limit or not
  set rank 0
  foreach record [lrange $records 0 [expr {$worst_count - 1}]] {
    lassign $record pin kind cell net clock slew edge
    puts [format "CLOCK_NET_WORST rank=%d pin=%s kind=%s cell=%s net=%s clock=%s edge=%s slew_ps=%.2f" \
      [incr rank] $pin $kind $cell $net $clock $edge $slew]
  }

  # Count the pins by kind and by clock
  set kinds {}
  set by_clock {}
  foreach record $records {
    lassign $record pin kind cell net clock slew edge
    foreach {table key} [list kinds $kind by_clock $clock] {
      if {![dict exists [set $table] $key]} {
        dict set $table $key [list 0 0 $slew]
      }
      lassign [dict get [set $table] $key] pins pins_over worst
      dict set $table $key [list [incr pins] [expr {$pins_over + ($slew > $limit)}] [expr {max($worst, $slew)}]]
    }
  }
  foreach kind [lsort [dict keys $kinds]] {
    lassign [dict get $kinds $kind] pins pins_over worst
    puts [format "CLOCK_NET_KIND kind=%s pins=%d over=%d worst_ps=%.2f" $kind $pins $pins_over $worst]
  }
  foreach clock $clocks {
    set clock_nets 0
    dict for {net_name entry} $nets {
      incr clock_nets [expr {[lindex $entry 0] eq $clock}]
    }
    set pins 0
    set pins_over 0
    set worst 0.0
    if {[dict exists $by_clock $clock]} {
      lassign [dict get $by_clock $clock] pins pins_over worst
    }
    puts [format "CLOCK_NET_CLOCK clock=%s nets=%d pins=%d over=%d worst_ps=%.2f" \
      $clock $clock_nets $pins $pins_over $worst]
  }
  puts [format "CLOCK_NET_SUMMARY design=%s nets=%d unloaded_nets=%d pins=%d over=%d worst_ps=%.2f limit_ps=%.1f" \
    $design [dict size $nets] $unloaded [llength $records] $over [lindex $records 0 5] $limit]
} message]} {
  puts "CLOCK_NET_ERROR [string map {\n { }} $message]"
  exit 2
}

puts "CLOCK_NET_DONE design=$design seconds=[expr {[clock seconds] - $started}]"
