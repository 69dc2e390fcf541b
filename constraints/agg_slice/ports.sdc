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
# The slice's inputs come from the crossbar transit register in the central band and
# its pull outputs go to the response multiplexer register there, with no logic of the
# top on the way in. The band needs clock to output, a wire of up to about 150 um with
# its repeaters and, on the way out, a 4:1 multiplexer:
#
#   input  at 40% of the period: 340 ps for the top, 486 ps for the slice to R0
#   output at 50% of the period: 425 ps for the top, 401 ps for R7 to the pin
#
# (both less the 25 ps setup uncertainty on the slice's side). The ring passes from
# node to node with no register of the top between two slices, so one slice's output
# share and the next one's input share must add up to more than a period: both are 60%
# of the ring period, which leaves 40% to each slice and 20% to the wire between them.
# The scan ports take the core shares of their own clock. Hold budgets are 0, as if the
# driving register stood at the slice edge under the slice's mean clock arrival.
set input_share 0.40
set output_share 0.50
set ring_share 0.60

# Time the core ports against the mean clock arrival
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max [expr {$input_share * $core_clk_period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max [expr {$output_share * $core_clk_period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Time the ring ports against the mean ring clock arrival
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max [expr {$ring_share * $ring_clk_period}] $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max [expr {$ring_share * $ring_clk_period}] $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Time the scan chains in their own domains
set_input_delay {*}$core_outside -max [expr {$input_share * $core_clk_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {$output_share * $core_clk_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max [expr {$input_share * $ring_clk_period}] $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max [expr {$output_share * $ring_clk_period}] $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs

# Time the scan enable on the core clock. Its paths into the ring flops are crossings and
# fall under the crossing bound.
set_input_delay {*}$core_outside -max [expr {$input_share * $core_clk_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
