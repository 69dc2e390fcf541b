# Final report at both corners

# Take the router's own timer settings from the make include
if {[info exists ::env(TOP_TIMING_TCL)]} {
  source $::env(TOP_TIMING_TCL)
} else {
  puts "report: TOP_TIMING_TCL is unset, so the router's timer keeps its own settings"
}

# Extract the parasitics again with OpenROAD's extractor, which sign-off runs, from the final
# DEF. On B10 the flow's own extraction held 8.9% more capacitance than sign-off's, and
# read the worst register path 23 ps worse.
set here [file dirname [info script]]
set extractor [expr {[info exists ::env(EXTRACT_EXE)] ? $::env(EXTRACT_EXE) : "openroad"}]
set spef $::env(RESULTS_DIR)/6_final_rcx.spef
puts "report: extracting $spef"
exec env EXTRACT_DEF=$::env(RESULTS_DIR)/6_final.def EXTRACT_SPEF=$spef \
  $extractor -no_splash -no_init -threads $::env(NUM_CORES) -exit [file join $here .. common extract.tcl] \
  > $::env(LOG_DIR)/6_extract.log 2>@1

# Read them into each corner, as sign-off does, so that the fast corner's hold is
# reported on them too
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Time the ports against the built tree, with the port budgets as sign-off counts them
source [file join $here output_budgets.tcl]
read_port_budgets $::env(TOP_SDC_FILE)

# Report each corner with its own port budgets
set judged {}
foreach corner {slow fast} {
  apply_port_budgets $corner
  puts "report: $corner corner"
  report_check_types -scenes $corner -max_delay -min_delay -format slack_only
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack \
      -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + [get_property $path slack]}]
    }
    set worst [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0]
    puts [format "report: %s %s WNS %.2f ps at %s, TNS %.2f ps over %d endpoints" $corner \
      [expr {$side eq "max" ? "setup" : "hold"}] [get_property $worst slack] \
      [get_full_name [get_property $worst endpoint]] $total [llength $paths]]
    dict set judged $corner $side [get_property $worst slack]
  }
}

# Setup at the slow corner and hold at the fast one, on this extraction, in the final
# report's metric names and units, in a file of their own (6_report_extracted.json) for
# the route check. On run B22's post-route ECO, with a buffer on the port resp0_ready,
# the flow's own extraction read setup -0.63 ps from that port where this one read
# +3.89 ps at worst.
set metrics [open $::env(LOG_DIR)/6_report_extracted.json w]
puts $metrics [format {{"generator": "flow/kanawha_agg/post_final_report.tcl", "spef": "%s", "finish__timing__setup__ws": %.4f, "finish__timing__hold__ws": %.4f}} \
  [file tail $spef] [dict get $judged slow max] [dict get $judged fast min]]
close $metrics

# Give the slow corner's setup and the fast corner's hold their own budgets for the clock
# report. Ports then read other slack than they have at the fast corner's setup and the
# slow corner's hold, where the lines above stand.
apply_port_budgets slow max
apply_port_budgets fast min
source [file join $here clock_report.tcl]
