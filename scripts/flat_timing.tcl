# Flat timing across the hierarchy

# Read the inputs named in the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "FLAT_ERROR no $name given"
  exit 2
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    puts "FLAT_ERROR cannot read $path"
    exit 2
  }
  return $path
}

set mode [setting FLAT_MODE]
set clocks [setting FLAT_CLOCKS propagated]
if {$clocks ni {propagated ideal}} {
  puts "FLAT_ERROR FLAT_CLOCKS is $clocks, not propagated or ideal"
  exit 2
}
set corner [setting FLAT_CORNER]
set top [setting FLAT_TOP]
set libraries [setting FLAT_LIBS]
set top_netlist [readable [setting FLAT_TOP_NETLIST]]
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set sdc_file [readable [setting FLAT_SDC]]
set blocks [expr {[info exists ::env(FLAT_BLOCK_INSTANCES)] ? $::env(FLAT_BLOCK_INSTANCES) : ""}]
if {[llength $blocks]} {
  set block_netlist [readable [setting FLAT_BLOCK_NETLIST]]
  set block_spef [readable [setting FLAT_BLOCK_SPEF]]
}
if {$top_spef ne ""} {
  readable $top_spef
}
foreach library $libraries {
  readable $library
}
set label "$mode $corner"
set started [clock seconds]

# Read the libraries of the one corner
foreach library $libraries {
  read_liberty $library
}

# Link the top with every block copy from its netlist
read_verilog $top_netlist
if {[llength $blocks]} {
  read_verilog $block_netlist
}
link_design $top

# Fail on a cell that neither a library nor a netlist defines, since the timer links it
# as an empty box with only a warning
set empty {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell liberty_cell] ni {"" NULL}} continue
  set name [get_full_name $cell]
  if {[llength [get_cells -quiet "[string map {[ \\[ ] \\]} $name]/*"]] == 0} {
    lappend empty "$name ([get_property $cell ref_name])"
  }
}
if {[llength $empty]} {
  puts "FLAT_ERROR $label [llength $empty] instances have no library cell or module, first [lindex $empty 0]"
  exit 2
}
foreach block $blocks {
  if {[llength [get_cells -quiet $block]] != 1} {
    puts "FLAT_ERROR $label no instance $block in $top"
    exit 2
  }
}

# Annotate the top's wires and each copy's own
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach block $blocks {
  read_spef -path $block $block_spef
}
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "FLAT_ERROR $label no parasitic annotation summary"
  exit 2
}

# Read the mode's constraints on the built trees. A level placed but not yet given its tree
# can be timed with ideal clocks, which also leaves the slices' own trees out.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc_file
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Derate the slices' SRAMs as the slice's own constraints do, since the top's constraints
# name only the top's SRAMs and these also have a typical view only
set slice_srams [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $slice_srams]} {
  set_timing_derate -early -cell_delay 0.90 $slice_srams
  set_timing_derate -late -cell_delay 1.10 $slice_srams
}

# Report slack in picoseconds
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set setup_wns [expr {[worst_slack -max] * $to_ps}]
set setup_tns [expr {[total_negative_slack -max] * $to_ps}]
set hold_wns [expr {[worst_slack -min] * $to_ps}]
set hold_tns [expr {[total_negative_slack -min] * $to_ps}]
if {abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
  puts "FLAT_ERROR $label no path is timed"
  exit 2
}
puts [format "FLAT %s setup_wns_ps=%.1f setup_tns_ps=%.1f hold_wns_ps=%.1f hold_tns_ps=%.1f" \
  $label $setup_wns $setup_tns $hold_wns $hold_tns]
puts [format "FLAT_INPUTS %s top=%s clocks=%s top_spef=%s blocks=%d unannotated_drivers=%d cells=%d" \
  $label $top $clocks [expr {$top_spef eq "" ? "none" : $top_spef}] [llength $blocks] $unannotated \
  [llength [get_cells -hierarchical *]]]

# Show the worst paths of each kind
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Return the clock arrival at a pin, midway between early and late, in picoseconds
proc arrival_ps {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]
      || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  expr {($late + $early) / 2.0 * $::to_ps}
}

# Clock gates held open by case analysis pass no edge to the timer, so the skew and the
# SRAM offset are measured in the functional modes only (func, and B0's b0_func), and on
# built trees
if {$mode ni {func b0_func} || $clocks ne "propagated"} {
  puts "FLAT_DONE $label [expr {[clock seconds] - $started}] s"
  exit 0
}

# Collect the core clock arrival at every flop and SRAM clock pin
set flop_arrival {}
set sram_pins {}
set missing {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeregfile* [get_property $cell ref_name]]} continue
  set arrival [arrival_ps $pin]
  if {$arrival eq ""} {
    lappend missing [get_full_name $pin]
    continue
  }
  dict set flop_arrival [get_full_name $cell] $arrival
}
set srams [get_cells -hierarchical -filter "ref_name =~ fakeregfile*" *]
set sram_arrival {}
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram] {
    if {![get_property $pin is_clock]} continue
    set arrival [arrival_ps $pin]
    if {$arrival eq ""} {
      lappend missing [get_full_name $pin]
      continue
    }
    dict set sram_arrival [get_full_name $pin] $arrival
  }
}
if {[llength $missing]} {
  puts "FLAT_ERROR $label [llength $missing] clock pins have no core_clk arrival, first [lindex $missing 0]"
  exit 2
}
if {![dict size $flop_arrival] || ![dict size $sram_arrival]} {
  puts "FLAT_ERROR $label found [dict size $flop_arrival] flops and [dict size $sram_arrival] SRAM clock pins on core_clk"
  exit 2
}

# Report the spread of the core clock across the hierarchy
set arrivals [concat [dict values $flop_arrival] [dict values $sram_arrival]]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set flop_values [dict values $flop_arrival]
puts [format "SKEW %s clock=core_clk flops=%d sram_pins=%d earliest_ps=%.1f latest_ps=%.1f spread_ps=%.1f flop_spread_ps=%.1f" \
  $label [dict size $flop_arrival] [dict size $sram_arrival] $earliest $latest [expr {$latest - $earliest}] \
  [expr {[tcl::mathfunc::max {*}$flop_values] - [tcl::mathfunc::min {*}$flop_values]}]]
set level_arrivals {}
dict for {name arrival} $flop_arrival {
  set level [lindex [split $name /] 0]
  if {$level ni $blocks} {
    set level $top
  }
  dict lappend level_arrivals $level $arrival
}
foreach level [concat [list $top] $blocks] {
  if {![dict exists $level_arrivals $level]} continue
  set values [dict get $level_arrivals $level]
  puts [format "SKEW_LEVEL %s level=%s flops=%d earliest_ps=%.1f latest_ps=%.1f mean_ps=%.1f" \
    $label $level [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Measure each SRAM clock pin against the flops that feed the SRAM and that take its
# read data: positive is ahead of them
set offsets {}
foreach sram $srams {
  set name [get_full_name $sram]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $sram] {
    set port [get_property $pin name]
    if {[string match *_in* $port]} {
      lappend inputs $pin
    } elseif {[string match rdata_out* $port]} {
      lappend outputs $pin
    }
  }
  set around {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only] [get_fanout -from $outputs -endpoints_only]] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $flop_arrival $cell]} {
      dict set around $cell 1
    }
  }
  if {![dict size $around]} {
    puts "FLAT_ERROR $label SRAM $name talks to no flop on core_clk"
    exit 2
  }
  set sum 0.0
  foreach cell [dict keys $around] {
    set sum [expr {$sum + [dict get $flop_arrival $cell]}]
  }
  set mean [expr {$sum / [dict size $around]}]
  foreach pin [get_pins -of_objects $sram] {
    set pin_name [get_full_name $pin]
    if {![dict exists $sram_arrival $pin_name]} continue
    set ahead [expr {$mean - [dict get $sram_arrival $pin_name]}]
    lappend offsets $ahead
    puts [format "SRAM_PIN %s %s ahead_ps=%.1f flops=%d" $label $pin_name $ahead [dict size $around]]
  }
}
puts [format "SRAM_OFFSET %s pins=%d least_ahead_ps=%.1f most_ahead_ps=%.1f" \
  $label [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

puts "FLAT_DONE $label [expr {[clock seconds] - $started}] s"
