# Slice functional mode

set core_clk_period 851
set ring_clk_period 10000
set constraints_dir constraints/agg_slice

source /opt/signoff/sdc.tcl
source $constraints_dir/clocks.sdc
source $constraints_dir/drivers.sdc
source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
