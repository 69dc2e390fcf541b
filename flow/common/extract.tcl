# Parasitics for the final report

# Read the routed top from its DEF
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the vias the platform's resistances, which its estimate script states in kilohms
set layer_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $layer_rc] \n] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $layer_rc

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
