# Clock insertion delay of one layout

# Read the inputs named in the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "INSERTION_ERROR no $name given"
  exit 2
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    puts "INSERTION_ERROR cannot read $path"
    exit 2
  }
  return $path
}

proc fail {message} {
  puts "INSERTION_ERROR $::label $message"
  exit 2
}

set level [setting INSERTION_LEVEL]
set revision [setting INSERTION_REVISION]
set corner [setting INSERTION_CORNER]
if {$corner ni {slow typical fast}} {
  puts "INSERTION_ERROR INSERTION_CORNER is $corner, not slow, typical or fast"
  exit 2
}
set results [setting INSERTION_RESULTS]
set odb_file [readable $results/6_final.odb]
# The parasitics file in the results folder: the top reads OpenROAD's extraction, which
# sign-off runs, the slice the flow's own
set spef_file [readable $results/[setting INSERTION_SPEF_NAME 6_final.spef]]
set sdc_file [readable [setting INSERTION_SDC]]
set libraries [setting INSERTION_LIBS]
foreach library $libraries {
  readable $library
}
set clocks [setting INSERTION_CLOCKS "core_clk ring_clk"]
set sram_clocks [setting INSERTION_SRAM_CLOCKS core_clk]
set block_cells [expr {[info exists ::env(INSERTION_BLOCK_CELLS)] ? $::env(INSERTION_BLOCK_CELLS) : ""}]
set label "level=$level revision=$revision corner=$corner"
set started [clock seconds]

# Read this corner's libraries alone, then the routed layout and its parasitics
foreach library $libraries {
  read_liberty $library
}
read_db $odb_file
set design [[ord::get_db_block] getName]
if {$design ne $level} {
  fail "the layout holds $design, not $level"
}
read_spef $spef_file
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation summary"
}

# Read the functional constraints on the built trees
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
puts [format "INSERTION_INPUTS %s odb=%s spef=%s sdc=%s libraries=%d unannotated_drivers=%d" \
  $label $odb_file $spef_file $sdc_file [llength $libraries] $unannotated]

# Sort the macros into SRAMs and hard blocks
set srams [get_cells -quiet -filter "ref_name =~ fakeregfile*" *]
set blocks {}
foreach name $block_cells {
  set blocks [concat $blocks [get_cells -quiet -filter "ref_name == $name" *]]
}
if {[llength $block_cells] && ![llength $blocks]} {
  fail "no instance of $block_cells"
}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
if {$macros != [llength $srams] + [llength $blocks]} {
  fail "$macros macros, of which [llength $srams] are SRAMs and [llength $blocks] are $block_cells"
}

# Return the rising clock arrival at a pin, midway between early and late, in picoseconds
proc arrival_ps {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]
      || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  expr {($late + $early) / 2.0 * $::to_ps}
}

# Print the spread of a clock over one kind of sink
proc report_sinks {clock sinks values} {
  if {![llength $values]} {
    puts "INSERTION $::label clock=$clock sinks=$sinks pins=0"
    return
  }
  puts [format "INSERTION %s clock=%s sinks=%s pins=%d min_ps=%.1f mean_ps=%.1f max_ps=%.1f" \
    $::label $clock $sinks [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# Return whether a clock reaches a pin
proc reaches {pin clock} {
  expr {$clock in [lmap found [get_property $pin clocks] { get_name $found }]}
}

set macro_names [lmap cell [concat $srams $blocks] { get_full_name $cell }]
foreach clock $clocks {
  set found [get_clocks -quiet $clock]
  if {![llength $found]} {
    fail "the constraints create no clock $clock"
  }
  puts [format "INSERTION_CLOCK %s clock=%s period_ps=%.1f" $label $clock \
    [expr {[get_property $found period] * $to_ps}]]

  # Take the registers that the port budgets count from: rising-edge flops, without the
  # macros and clock gates
  set values {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] in $macro_names} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { get_property $out is_clock }]} continue
    set arrival [arrival_ps $pin]
    if {$arrival eq ""} {
      fail "register clock pin [get_full_name $pin] has no $clock arrival"
    }
    lappend values $arrival
  }
  if {![llength $values]} {
    fail "$clock reaches no register"
  }
  report_sinks $clock registers $values

  # Take the SRAM clock pins (rclk, wclk) behind their clock gates
  set values {}
  foreach sram $srams {
    foreach pin [get_pins -of_objects $sram] {
      if {![get_property $pin is_clock] || ![reaches $pin $clock]} continue
      set arrival [arrival_ps $pin]
      if {$arrival eq ""} {
        fail "SRAM clock pin [get_full_name $pin] has no $clock arrival"
      }
      lappend values $arrival
    }
  }
  if {$clock in $sram_clocks && ![llength $values]} {
    fail "$clock reaches no SRAM clock pin"
  }
  report_sinks $clock sram $values

  # Take each hard block's own pin of this clock
  if {[llength $blocks]} {
    set values {}
    foreach block $blocks {
      set pin [get_pins -quiet [get_full_name $block]/$clock]
      if {![llength $pin] || ![reaches $pin $clock]} {
        fail "$clock does not reach [get_full_name $block]/$clock"
      }
      set arrival [arrival_ps $pin]
      if {$arrival eq ""} {
        fail "[get_full_name $block]/$clock has no $clock arrival"
      }
      puts [format "INSERTION_PIN %s clock=%s pin=%s arrival_ps=%.1f" $label $clock [get_full_name $pin] $arrival]
      lappend values $arrival
    }
    report_sinks $clock block_pins $values
  }
}

# Find how far the port registers outside may stray from the budgets' reference. Only the
# paths that start and end on one clock count, because the crossings are bounded without
# clock latency.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
proc worst_port_paths {direction delay} {
  if {$direction eq "input"} {
    return [find_timing_paths -from $::inputs -path_delay $delay -group_path_count 1000000 -endpoint_path_count 4]
  }
  return [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
}
set ports {}
foreach direction {input output} {
  set worst {}
  foreach delay {max min} {
    foreach path [worst_port_paths $direction $delay] {
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} continue
      set clock [get_name $launch]
      set port [get_full_name [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]
      set slack [expr {[get_property $path slack] * $to_ps}]
      dict set ports $direction $clock $port 1
      if {![dict exists $worst $clock $delay] || $slack < [lindex [dict get $worst $clock $delay] 0]} {
        dict set worst $clock $delay [list $slack $port]
      }
    }
  }
  foreach clock $clocks {
    if {![dict exists $worst $clock max] || ![dict exists $worst $clock min]} {
      fail "no $direction port is timed on $clock for both setup and hold"
    }
    lassign [dict get $worst $clock max] setup setup_at
    lassign [dict get $worst $clock min] hold hold_at
    puts [format "INSERTION_PORTS %s clock=%s direction=%s ports=%d setup_slack_ps=%.1f setup_at=%s hold_slack_ps=%.1f hold_at=%s" \
      $label $clock $direction [dict size [dict get $ports $direction $clock]] $setup $setup_at $hold $hold_at]
  }
}

puts "INSERTION_DONE $label seconds=[expr {[clock seconds] - $started}]"
