# Slice clocks of release 1.0, the setup uncertainty only
set_clock_uncertainty -setup 25 [get_clocks core_clk]
