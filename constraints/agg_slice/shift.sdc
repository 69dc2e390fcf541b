# Slice scan shift mode

set core_clk_period 10000
set ring_clk_period 10000
set constraints_dir constraints/agg_slice

source /opt/signoff/sdc.tcl
source $constraints_dir/clocks.sdc

# Hold scan enable high, so that every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/drivers.sdc
source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
