# Slice timing views

set core_clk_period 851
set ring_clk_period 10000
set constraints_dir constraints/agg_slice

# Read the functional constraints without the inputs' drivers. The timing model counts
# the clock port's driving cell into every arc, so a top timed with views written under
# it would read hold at the slice boundary better than flat timing does.
source /opt/signoff/sdc.tcl
source $constraints_dir/clocks.sdc
source $constraints_dir/ports.sdc
source $constraints_dir/crossings.sdc
