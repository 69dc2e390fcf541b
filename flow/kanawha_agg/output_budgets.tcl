# Output budgets by corner

# The flow's timer takes an output's reference pin as a capture clock, from its early
# arrival with reconvergence credit against the launch, where sign-off takes the pin's late
# arrival for setup and its early one for hold, with no credit. On B10 that put the
# response ports' required times 50 to 62 ps early. So each output delay that counts from
# a reference pin is kept aside while the SDC is read, and set again as a plain number
# against the clock edge, from the pin's arrival at the corner being reported. Input
# delays keep their reference pins, which both timers count alike.
set ::output_budgets {}

proc keep_output_budget {args} {
  if {[lsearch -exact $args -reference_pin] < 0} {
    return [real_set_output_delay {*}$args]
  }
  lappend ::output_budgets $args
}

# Return the early and late arrival of a clock's rising edge at a pin
proc reference_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "output budgets: no arrival of $clock at [get_full_name $pin] in $corner"
  }
  list $early $late
}

# Read the SDC with the tree built, keeping the output budgets aside
proc read_output_budgets {sdc} {
  set ::output_budgets {}
  rename ::set_output_delay ::real_set_output_delay
  interp alias {} ::set_output_delay {} keep_output_budget
  set ::clock_tree_built 1
  set failed [catch {uplevel #0 [list source $sdc]} message options]
  interp alias {} ::set_output_delay {}
  rename ::real_set_output_delay ::set_output_delay
  if {$failed} {
    return -options $options $message
  }
  if {![llength $::output_budgets]} {
    error "output budgets: $sdc sets no output delay against a reference pin"
  }
  set_propagated_clock [all_clocks]
}

# Set the kept output budgets for one corner, on both sides or one
proc apply_output_budgets {corner {only {max min}}} {
  set arrivals {}
  foreach words $::output_budgets {
    set at [lsearch -exact $words -reference_pin]
    set pin [lindex $words [expr {$at + 1}]]
    set words [lreplace $words $at [expr {$at + 1}]]
    set clock [get_name [get_clocks [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]]]
    set key [list [get_full_name $pin] $clock]
    if {![dict exists $arrivals $key]} {
      dict set arrivals $key [reference_arrival $pin $clock $corner]
    }
    lassign [dict get $arrivals $key] early late
    set sides {}
    foreach side $only {
      if {"-$side" in $words || !("-max" in $words || "-min" in $words)} {
        lappend sides $side
      }
    }
    set words [lsearch -all -inline -not -regexp $words {^-(max|min)$}]
    foreach side $sides {
      set arrival [expr {$side eq "max" ? $late : $early}]
      set delay [expr {[lindex $words end-1] - $arrival}]
      set_output_delay -$side {*}[lreplace $words end-1 end-1 $delay]
    }
  }
  dict for {key times} $arrivals {
    puts [format "report: %s %s output budgets count from %s of %s, early %.1f ps, late %.1f ps" \
      $corner [join $only " and "] [lindex $key 0] [lindex $key 1] {*}$times]
  }
}

# Port budgets as sign-off counts them, inputs and outputs alike
#
# Sign-off times each corner in a session of its own, so each corner's port budgets count
# from the register whose clock arrival, midway between early and late, lies nearest that
# corner's mean. The SDC's own pin, chosen with both corners loaded, lies nearest the mean
# at the worse of the two: on run B22 its early arrival at the fast corner stood 7.8 ps
# after sign-off's pin's, so the flow and the ECO read a port input register's hold
# (g_ingress[2].u_queue.input_valid) at +4.52 ps where sign-off read -3.24 ps. These
# procedures keep every port delay that has a reference pin aside while the SDC is read.
#
# Outputs are set again as plain numbers against the clock edge for the corner being
# timed, as above. Inputs keep a reference pin, set once: sign-off's pin of the slow
# corner for setup and of the fast corner for hold. A plain number would hold one
# corner's arrival at both, which at the other corner makes a setup or hold miss that
# does not exist (the first try read fast setup -85 ps and slow hold -254 ps), and a delay
# that has a reference pin can't be set again.
set ::port_budgets {}
set ::port_reference_pins {}
set ::input_budgets_set 0

proc keep_port_budget {kind args} {
  if {[lsearch -exact $args -reference_pin] < 0} {
    return [real_set_${kind}_delay {*}$args]
  }
  lappend ::port_budgets [list $kind $args]
}

# The clock pin of sign-off's reference register for a clock at one corner. The SDC
# helper gives each corner's rising-edge registers with their latencies, midway between
# early and late, once a clock.
proc signoff_reference_pin {clock corner} {
  if {![dict exists $::port_reference_pins $clock]} {
    set chosen {}
    dict for {at pins} [::clock_arrival::sinks $clock] {
      set mean [::clock_arrival::mean $pins]
      set ranked [lmap {pin time} $pins {list [expr {abs($time - $mean)}] [get_full_name $pin] $pin}]
      dict set chosen $at [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    }
    dict set ::port_reference_pins $clock $chosen
  }
  set chosen [dict get $::port_reference_pins $clock]
  if {![dict exists $chosen $corner]} {
    error "port budgets: no register latency of $clock at $corner"
  }
  dict get $chosen $corner
}

# Read the SDC with the tree built, keeping the port budgets aside
proc read_port_budgets {sdc} {
  set ::port_budgets {}
  set ::port_reference_pins {}
  set ::input_budgets_set 0
  foreach kind {input output} {
    rename ::set_${kind}_delay ::real_set_${kind}_delay
    interp alias {} ::set_${kind}_delay {} keep_port_budget $kind
  }
  set ::clock_tree_built 1
  set failed [catch {uplevel #0 [list source $sdc]} message options]
  foreach kind {input output} {
    interp alias {} ::set_${kind}_delay {}
    rename ::real_set_${kind}_delay ::set_${kind}_delay
  }
  if {$failed} {
    return -options $options $message
  }
  if {![llength $::port_budgets]} {
    error "port budgets: $sdc sets no port delay against a reference pin"
  }
  set_propagated_clock [all_clocks]
}

# The kept budgets of one kind, each as {side words}, with the reference pin taken out
proc port_budget_sides {kind only} {
  set found {}
  foreach budget $::port_budgets {
    lassign $budget this words
    if {$this ne $kind} continue
    set at [lsearch -exact $words -reference_pin]
    set words [lreplace $words $at [expr {$at + 1}]]
    set sides {}
    foreach side $only {
      if {"-$side" in $words || !("-max" in $words || "-min" in $words)} {
        lappend sides $side
      }
    }
    set words [lsearch -all -inline -not -regexp $words {^-(max|min)$}]
    foreach side $sides {
      lappend found [list $side $words]
    }
  }
  return $found
}

# Set the kept input budgets once, each side against sign-off's reference pin of the
# corner that judges it: setup at the slow corner, hold at the fast one
proc set_input_budgets {} {
  if {$::input_budgets_set} return
  set used {}
  foreach entry [port_budget_sides input {max min}] {
    lassign $entry side words
    set corner [expr {$side eq "max" ? "slow" : "fast"}]
    set clock [get_name [get_clocks [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]]]
    set pin [signoff_reference_pin $clock $corner]
    dict set used "$corner $side [get_full_name $pin] $clock" 1
    set_input_delay -$side -reference_pin $pin {*}$words
  }
  foreach key [dict keys $used] {
    lassign $key corner side pin clock
    puts "report: input $side budgets of $clock count from $pin, sign-off's reference pin at the $corner corner"
  }
  set ::input_budgets_set 1
}

# Set the kept output budgets for one corner, on both sides or one, and the input
# budgets once
proc apply_port_budgets {corner {only {max min}}} {
  set_input_budgets
  set arrivals {}
  foreach entry [port_budget_sides output $only] {
    lassign $entry side words
    set clock [get_name [get_clocks [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]]]
    set pin [signoff_reference_pin $clock $corner]
    set key [list [get_full_name $pin] $clock]
    if {![dict exists $arrivals $key]} {
      dict set arrivals $key [reference_arrival $pin $clock $corner]
    }
    lassign [dict get $arrivals $key] early late
    set arrival [expr {$side eq "max" ? $late : $early}]
    set_output_delay -$side {*}[lreplace $words end-1 end-1 [expr {[lindex $words end-1] - $arrival}]]
  }
  dict for {key times} $arrivals {
    puts [format "report: %s %s output budgets count from %s of %s, early %.1f ps, late %.1f ps" \
      $corner [join $only " and "] [lindex $key 0] [lindex $key 1] {*}$times]
  }
}
