# Slice ports

set core_inputs [get_ports {op_valid op_kind* op_slot* op_iteration* op_worker* op_port* op_elements*}]
set core_outputs [get_ports {pull_valid pull_port* pull_tag* pull_sums* pull_versions* slice_ready}]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set ring_scan_inputs [get_ports {scan_in[3]}]
set ring_scan_outputs [get_ports {scan_out[3]}]

# Load every output like a buffer of the central band. The inputs' drivers stand in
# drivers.sdc, which the timing views leave out.
set_load 4 [all_outputs]

# Port budgets
#
# Each core group's delay outside the slice, as a share of the core period, derived in
# the specification (Timing budgets, Slice boundary) from the measured parts of both
# levels. The ring passes from node to node with no register of the top between two
# slices, so one slice's output share and the next one's input share must add up to
# more than a period: both are 60% of the ring period, which leaves 40% to each slice
# and 20% to the wire between them. Hold budgets are 0, as if the driving register
# stood at the slice edge under the slice's mean clock arrival.
set core_input_shares {
  op_valid      0.49
  op_kind       0.51
  op_slot       0.49
  op_iteration  0.47
  op_worker     0.51
  op_port       0.51
  op_elements   0.50
  scan_in       0.45
}
set core_output_shares {
  pull_valid    0.50
  pull_port     0.50
  pull_tag      0.50
  pull_sums     0.50
  pull_versions 0.50
  slice_ready   0.65
  scan_out      0.40
}
set ring_share 0.60

# Time the core ports and core scan chains against the mean clock arrival
set core_outside [at_mean_arrival core_clk]
foreach {group share} $core_input_shares {
  set ports [expr {$group eq "scan_in" ? $core_scan_inputs : [get_ports ${group}*]}]
  set_input_delay {*}$core_outside -max [expr {$share * $core_clk_period}] $ports
  set_input_delay {*}$core_outside -min 0 $ports
}
foreach {group share} $core_output_shares {
  set ports [expr {$group eq "scan_out" ? $core_scan_outputs : [get_ports ${group}*]}]
  set_output_delay {*}$core_outside -max [expr {$share * $core_clk_period}] $ports
  set_output_delay {*}$core_outside -min 0 $ports
}

# Time the ring ports against the mean ring clock arrival
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max [expr {$ring_share * $ring_clk_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {$ring_share * $ring_clk_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Time the ring's scan chain in its own domain, at the core scan chains' shares
set ring_scan_input_share [dict get $core_input_shares scan_in]
set ring_scan_output_share [dict get $core_output_shares scan_out]
set_input_delay {*}$ring_outside -max [expr {$ring_scan_input_share * $ring_clk_period}] $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max [expr {$ring_scan_output_share * $ring_clk_period}] $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs

# Time the scan enable on the core clock, at 40% of the period. Its paths into the ring
# flops are crossings and fall under the crossing bound of one core period, which a
# larger share would leave too short for the enable's tree.
set scan_enable_share 0.40
set_input_delay {*}$core_outside -max [expr {$scan_enable_share * $core_clk_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
