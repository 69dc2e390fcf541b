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
