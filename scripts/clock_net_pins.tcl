# Clock network pins and their transitions

# Return the role of a pin on a clock net: a buffer, inverter or clock gate that passes
# the clock on (its input or output), or the sink that takes it
proc clock_pin_kind {pin} {
  set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
  if {$cell eq ""} {
    return other
  }
  set side [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
  if {[get_property $cell is_buffer]} {
    return buffer_$side
  }
  if {[get_property $cell is_inverter]} {
    return inverter_$side
  }
  if {[get_property $cell is_clock_gate]} {
    if {$side eq "out"} {
      return gate_out
    }
    return [expr {[get_property $pin is_clock] ? "gate_in" : "other"}]
  }
  if {[get_property $cell is_memory]} {
    return sram
  }
  if {[get_property $cell is_macro]} {
    return slice
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  return other
}

# Return {net {clock net}} for every net of the clocks' networks, from each clock's source
# ports forward through buffers, inverters and clock gates (CLK to GCLK) to the sinks
proc clock_network_nets {clocks} {
  set nets {}
  foreach name $clocks {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
      error "clock nets: no clock $name in the constraints"
    }
    set queue {}
    foreach source [get_property $clock sources] {
      set net [get_nets -quiet -of_objects $source]
      if {$net ne ""} {
        lappend queue $net
      }
    }
    while {[llength $queue]} {
      set queue [lassign $queue net]
      set net_name [get_full_name $net]
      if {[dict exists $nets $net_name]} continue
      dict set nets $net_name [list $name $net]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[clock_pin_kind $pin] ni {buffer_in inverter_in gate_in}} continue
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $output]
          if {$next ne ""} {
            lappend queue $next
          }
        }
      }
    }
  }
  return $nets
}

# Return the worst transition at a pin or port in picoseconds and its edge, rise or fall,
# in one scene or, with none named, across every scene
proc clock_pin_slew {object {scene ""}} {
  set options [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  with_output_to_variable text {report_slews {*}$options -digits 3 $object}
  if {![regexp {\s\^\s+[-0-9.]+:([-0-9.]+)\s+v\s+[-0-9.]+:([-0-9.]+)\s*$} $text -> rise fall]} {
    error "clock nets: no transition of [get_full_name $object] in '[string trim $text]'"
  }
  set to_ps [expr {[sta::unit_scale time] / 1e-12}]
  if {$rise >= $fall} {
    return [list [expr {$rise * $to_ps}] rise]
  }
  list [expr {$fall * $to_ps}] fall
}

# Return one record {pin kind cell net clock slew edge} for every pin and port on the nets,
# drivers and loads, worst transition first
proc clock_net_slews {nets {scene ""}} {
  set records {}
  dict for {net_name entry} $nets {
    lassign $entry clock net
    foreach port [get_ports -quiet -of_objects $net] {
      lappend records [list [get_full_name $port] port port $net_name $clock {*}[clock_pin_slew $port $scene]]
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      lappend records [list [get_full_name $pin] [clock_pin_kind $pin] $cell $net_name $clock \
        {*}[clock_pin_slew $pin $scene]]
    }
  }
  lsort -real -decreasing -index 5 $records
}

# Return the number of pins on the clocks' networks over a transition limit in picoseconds
proc clock_pins_over {limit {scene ""} {clocks {core_clk ring_clk}}} {
  set over 0
  foreach record [clock_net_slews [clock_network_nets $clocks] $scene] {
    if {[lindex $record 5] <= $limit} break
    incr over
  }
  return $over
}
