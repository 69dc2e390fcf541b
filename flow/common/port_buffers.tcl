# Port buffers after repair
#
# Every digital port has a buffer between it and the logic: the flow's port buffering
# puts one on each port, but timing repair can later hang gates on a port's net itself.
# On run B22, repair put two gates on the net of the input resp0_ready, beside its input
# buffer. This procedure gives each input port's non-buffer loads a buffer of their own,
# and each output port whose net a non-buffer drives a buffer after that driver. It
# returns the number of buffers inserted.

proc port_is_buffer {pin} {
  string match BUF* [get_property [get_cells -of_objects $pin] ref_name]
}

# Each port that meets logic, as {port input|output pins}: for an input, the gates on its
# net; for an output, the gate that drives it
proc ports_meeting_logic {} {
  set found {}
  foreach port [get_ports *] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set direction [get_property $port direction]
    set logic {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq $direction && ![port_is_buffer $pin]} {
        lappend logic $pin
      }
    }
    if {[llength $logic] && $direction in {input output}} {
      lappend found [list $port $direction $logic]
    }
  }
  return $found
}

proc buffer_port_nets {buffer_cell} {
  set inserted 0
  foreach entry [ports_meeting_logic] {
    lassign $entry port direction logic
    set names [lmap pin $logic {get_full_name $pin}]
    if {$direction eq "input"} {
      puts "port buffers: [get_full_name $port] meets $names; a buffer goes in front of them"
      insert_buffer -buffer_cell $buffer_cell -load_pins $logic -buffer_name port_buffer -net_name port_buffer
    } else {
      puts "port buffers: [get_full_name $port] is driven by $names; a buffer goes after it"
      insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $port] -buffer_name port_buffer \
        -net_name port_buffer
    }
    incr inserted
  }
  puts "port buffers: $inserted inserted"
  return $inserted
}
