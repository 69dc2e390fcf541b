# Top timing views

set core_clk_period 851
set ring_clk_period 10000
set constraints_dir constraints/kanawha_agg

# Read the functional constraints without the inputs' drivers, which the timing model
# would count into every arc. The outputs keep their load.
source /opt/signoff/sdc.tcl
source $constraints_dir/clocks.sdc
set_load 4 [all_outputs]
source $constraints_dir/requests.sdc
source $constraints_dir/responses.sdc
source $constraints_dir/ring.sdc
source $constraints_dir/scan.sdc
