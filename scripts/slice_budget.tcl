# Slice boundary budget in flat timing

# Read the inputs named in the environment
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "BUDGET_ERROR no $name given"
    exit 2
  }
  return $::env($name)
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    puts "BUDGET_ERROR cannot read $path"
    exit 2
  }
  return $path
}

set top [setting FLAT_TOP]
set libraries [setting FLAT_LIBS]
set top_netlist [readable [setting FLAT_TOP_NETLIST]]
set top_spef [readable [setting FLAT_TOP_SPEF]]
set block_netlist [readable [setting FLAT_BLOCK_NETLIST]]
set block_spef [readable [setting FLAT_BLOCK_SPEF]]
set sdc_file [readable [setting FLAT_SDC]]
set blocks [setting FLAT_BLOCK_INSTANCES]
foreach library $libraries {
  readable $library
}

# Read the slow libraries and link the top with every slice copy
foreach library $libraries {
  read_liberty $library
}
read_verilog $top_netlist
read_verilog $block_netlist
link_design $top
foreach block $blocks {
  if {[llength [get_cells -quiet $block]] != 1} {
    puts "BUDGET_ERROR no instance $block in $top"
    exit 2
  }
}

# Annotate the top's wires and each copy's own
read_spef $top_spef
foreach block $blocks {
  read_spef -path $block $block_spef
}

# Read the functional constraints on the built trees, and derate the slices' SRAMs as the
# slice's own constraints do
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set slice_srams [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $slice_srams]} {
  set_timing_derate -early -cell_delay 0.90 $slice_srams
  set_timing_derate -late -cell_delay 1.10 $slice_srams
}
set period [get_property [get_clocks core_clk] period]
puts [format "BUDGET_CLOCK clock=core_clk period_ps=%.1f" $period]

# Find the mean core clock arrival at each slice's flops, midway between early and late,
# which is where the slice's own constraints count its port budgets from
set arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeregfile* [get_property $cell ref_name]]} continue
  set block [lindex [split [get_full_name $cell] /] 0]
  if {$block ni $blocks} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    puts "BUDGET_ERROR clock pin [get_full_name $pin] has no core_clk arrival"
    exit 2
  }
  dict lappend arrivals $block [expr {($late + $early) / 2.0}]
}
set means {}
foreach block $blocks {
  if {![dict exists $arrivals $block]} {
    puts "BUDGET_ERROR $block has no flop on core_clk"
    exit 2
  }
  set values [dict get $arrivals $block]
  dict set means $block [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "BUDGET_MEAN slice=%s flops=%d mean_ps=%.1f" $block [llength $values] [dict get $means $block]]
}

# Port groups on core_clk: the operation inputs, the pull outputs and the core scan chains
set input_groups {op_valid op_kind op_slot op_iteration op_worker op_port op_elements scan_in}
set output_groups {pull_valid pull_port pull_tag pull_sums pull_versions slice_ready scan_out}
set core_chains {0 1 2}

proc group_pins {block group} {
  if {$group in {scan_in scan_out}} {
    return [get_pins [lmap chain $::core_chains { string cat $block / $group \[ $chain \] }]]
  }
  return [get_pins -quiet $block/$group]
}

# Measure every pin of each group at the slice's own cell on it: for an input, the latest
# arrival at the cell that takes it, and for an output, the earliest required time at the
# cell that drives it, both against the slice's mean clock arrival. The pin's slack is the
# worst of the paths through it.
proc pin_time {pin kind} {
  set worst ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if {![string is double -strict $arrival] || ![string is double -strict $slack] || abs($slack) > 1e6} continue
    set time [expr {$kind eq "arrival" ? $arrival : $arrival + $slack}]
    if {$worst eq "" || ($kind eq "arrival" && $time > [lindex $worst 0]) || ($kind eq "required" && $time < [lindex $worst 0])} {
      set worst [list $time $slack]
    }
  }
  return $worst
}

foreach block $blocks {
  set mean [dict get $means $block]
  foreach direction {input output} {
    set groups [expr {$direction eq "input" ? $input_groups : $output_groups}]
    set kind [expr {$direction eq "input" ? "arrival" : "required"}]
    set cell_side [expr {$direction eq "input" ? "input" : "output"}]
    foreach group $groups {
      set ports [group_pins $block $group]
      if {![llength $ports]} {
        puts "BUDGET_ERROR $block has no pins $group"
        exit 2
      }
      set worst_time ""
      set worst_slack ""
      foreach port $ports {
        set name [get_full_name $port]
        set cells {}
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
          if {[string match $block/* [get_full_name $pin]] && [get_property $pin direction] eq $cell_side} {
            lappend cells $pin
          }
        }
        if {![llength $cells]} {
          puts "BUDGET_ERROR $name reaches no cell of the slice"
          exit 2
        }
        foreach pin $cells {
          set found [pin_time $pin $kind]
          if {$found eq ""} {
            puts "BUDGET_ERROR $name is not timed at [get_full_name $pin]"
            exit 2
          }
          lassign $found time slack
          set time [expr {$time - $mean}]
          if {$worst_time eq "" || ($kind eq "arrival" && $time > $worst_time) || ($kind eq "required" && $time < $worst_time)} {
            set worst_time $time
            set time_at $name
          }
          if {$worst_slack eq "" || $slack < $worst_slack} {
            set worst_slack $slack
            set slack_at $name
          }
        }
      }
      puts [format "BUDGET_GROUP slice=%s group=%s direction=%s pins=%d %s_ps=%.1f at=%s slack_ps=%.1f slack_at=%s" \
        $block $group $direction [llength $ports] $kind $worst_time $time_at $worst_slack $slack_at]
    }
  }
}
puts "BUDGET_DONE"
