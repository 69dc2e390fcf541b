# B0 final report at both corners

# Extract the routed DEF again with OpenROAD's extractor, which sign-off runs, where the
# level asks for it (ECO_EXTRACT = 1). On the B0 slice the flow's own extraction read setup
# at -6.3 ps where sign-off read +5.8 ps on the same layout.
if {[info exists ::env(ECO_EXTRACT)] && $::env(ECO_EXTRACT)} {
  set extractor [expr {[info exists ::env(EXTRACT_EXE)] ? $::env(EXTRACT_EXE) : "openroad"}]
  set spef $::env(RESULTS_DIR)/6_final_rcx.spef
  puts "report: extracting $spef"
  exec env EXTRACT_DEF=$::env(RESULTS_DIR)/6_final.def EXTRACT_SPEF=$spef \
    $extractor -no_splash -no_init -threads $::env(NUM_CORES) -exit \
    $::env(ECO_EXTRACT_TCL) > $::env(LOG_DIR)/6_extract.log 2>@1
} else {
  set spef $::env(RESULTS_DIR)/6_final.spef
}

# Read the parasitics into each corner, as sign-off does
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Worst setup and hold slack over both corners, in the final report's metric names and
# units, written to a file of their own (6_report_extracted.json) for the route check.
# Hold is read with scan_en free, so that the scan inputs' hold counts too. Setup is read
# with scan_en held at 0, as sign-off's functional mode holds it: scan_en changes only in
# shift mode, whose clock runs at 10 ns, so its paths at the core period time no mode.
proc worst_path {side} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  set slack [get_property $path slack]
  puts [format "report: %s WNS %.2f ps at %s on %s" [expr {$side eq "max" ? "setup" : "hold"}] \
    $slack [get_full_name [get_property $path endpoint]] [file tail $::report_spef]]
  return $slack
}
set ::report_spef $spef
set hold [worst_path min]
set_case_analysis 0 [get_ports scan_en]
puts "report: scan_en held at 0 for setup, as in the functional mode"
set setup [worst_path max]
unset_case_analysis [get_ports scan_en]
set metrics [open $::env(LOG_DIR)/6_report_extracted.json w]
puts $metrics [format {{"generator": "eco/final_report.tcl", "spef": "%s", "finish__timing__setup__ws": %.4f, "finish__timing__hold__ws": %.4f}} \
  [file tail $spef] $setup $hold]
close $metrics

# Report slack, clocks and transitions with the level's own report
source $::env(ECO_CLOCK_REPORT)
