# Top clocks and resets

# Create the clocks
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

# Set margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Limit transitions
set_max_transition 100 [current_design]
set_max_transition -clock_path 50 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The ingress SRAMs have a typical view only, so their own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Bound every crossing by the faster clock's period
set crossing_bound [expr {min($core_clk_period, $ring_clk_period)}]

# The core and ring clocks are asynchronous. The top node's request passes a two-flop
# synchronizer, and the transfer data waits behind the request for at least two core
# cycles, so only the wire delay is bounded.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Skip hold on the same crossing, since no edge of one clock has a fixed place against the other
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The error counter snapshots and the acknowledge return over the same handshake and are bounded alike.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Skip hold on the way back for the same reason
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The raw core reset is asynchronous and enters through the synchronizers of the top and of
# every slice, so it gets a bound of one core period instead of a port budget.
set_max_delay -ignore_clock_latency $core_clk_period -from [get_ports rst_n]

# Skip hold on the raw core reset, which the synchronizers sample at any time
set_false_path -hold -from [get_ports rst_n]

# The raw ring reset enters through the ring synchronizers and is bounded by one ring period.
set_max_delay -ignore_clock_latency $ring_clk_period -from [get_ports ring_rst_n]

# Skip hold on the raw ring reset for the same reason
set_false_path -hold -from [get_ports ring_rst_n]
