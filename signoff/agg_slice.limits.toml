kind = "block"
kit = "asap7"
# ceiling, twice the planned 65,000 cells
cells = 130000

# SS 0.63 V 100 C, hold also at FF
[timing]
max_slew_ns = 0.100

# core clock, 1.175 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.005, 0.025]

# scan shift, 100 MHz in both domains
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.025]

# register ring, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.025]

# slice share of the 3% static drop
[limits]
ir_drop_pct = 0.6
clock_slew_ps = 50

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power
[power]
macro_mw.fakeregfile_128x64 = 2.0

# slice outline at 62% utilization: 17,671 um2 of cells, taps and SRAMs in the first full pass
[[goal]]
figure = "die_area_um2"
min = 28200.0
max = 28800.0
