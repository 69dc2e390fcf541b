include = ["signoff/kanawha_agg.limits.toml", "signoff/kanawha_agg.bumps.toml"]
design = "design.json"

# The top is seven times the slice, so every tool gets three times its time-out
patience = 3

# The RTL is unchanged, so the base synthesis stands; the layout is the ECO's
[files]
synth = "build/flow_top/synth/kanawha_agg.v"
def = "build/eco_top/results/asap7/kanawha_agg/b0/6_final.def"
gds = "build/eco_top/results/asap7/kanawha_agg/b0/6_final.gds"

# B0 margins: hold uncertainty 10 ps, setup 25 ps as in the base revision. The locked
# limits' entries for the same clocks come first and bind, and their data transition
# limit of 100 ps cannot be overridden here, so sign-off's sdc check holds the SDC to the
# base margins only. The slice's base constraints passed it under this configuration.
# The B0 margins stand in the B0 constraints, against which the slack and electrical
# checks judge every path and pin.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# pipe and ring ports in the shift mode, held to their functional budgets
[[timing.port]]
name = "req*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "resp*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# scan ports, a tenth of their chain's clock
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

# every port: the switch's buffer and a short wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/kanawha_agg/b0_func.sdc"]

# scan shift mode
[[mode]]
name = "shift"
sdc = ["constraints/kanawha_agg/b0_shift.sdc"]

# ingress queue SRAMs
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

# slice SRAMs, inside the hardened slice
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

# hardened shard slice, revision B0, with the whole sign-off run of its own level
[[macro]]
name = "agg_slice"
report = "build/signoff/agg_slice_b0/report.json"
lef = "build/eco_slice/views/agg_slice.lef"
gds = "build/eco_slice/results/asap7/agg_slice/b0/6_final.gds"
lib = { slow = "build/eco_slice/views/agg_slice_slow.lib", typical = "build/eco_slice/views/agg_slice_typical.lib", fast = "build/eco_slice/views/agg_slice_fast.lib" }

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_slice0.rst_n", "u_slice1.rst_n", "u_slice2.rst_n", "u_slice3.rst_n", "u_slice0.ring_rst_n", "u_slice1.ring_rst_n", "u_slice2.ring_rst_n", "u_slice3.ring_rst_n"]
reason = "the raw resets pass to each slice's reset pins, behind which the slice's own two-flop reset synchronizers take them; the slice's own sign-off checks those"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "outside pins, asserted and released through the two-flop reset synchronizer of each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_transfer.acknowledge", "u_ring_node.u_transfer.request"]
reason = "four-phase request and acknowledge levels of the top's ring node, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_transfer.core_snapshot"]
reason = "the top's error counter snapshot, held still from before the acknowledge rises until after the ring side has loaded it on the synchronized level"

[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, which puts the top's own flops between the scan ports and the slices' scan inputs; the slices read their scan inputs only in shift, so in the functional comparison those inputs are held at 0"

# The ECO starts from the routed base top after its own post-route ECO, and keeps a copy
# of it as DEF (6_0_routed.def), since the base work folder may be rebuilt. Floorplan,
# pins, clock tree and scan chains are frozen: the outline, the ports with their shapes
# and order, the tree's cells, places and sinks, and the logic, in which only sizes and
# buffers may differ, so that every scan link keeps its flops. No key of this table
# covers the macros and the supply grid alone; the ECO locks every cell it does not
# change, macros and slices included, and touches no supply net, and the macros and grid
# checks judge the result.
[frozen]
start = "build/eco_top/results/asap7/kanawha_agg/b0/6_0_routed.def"
keep = ["outline", "ports", "pins", "pin_order", "clock_tree", "logic"]
reason = "revision B0 is an ECO on the routed base top that may only resize cells and add buffers and delay cells"

# The ECO's base, the [frozen] start above, is the routed top of run B23 (run B22's
# routed base after the post-route ECO of commit 84e4f54). It has 203,968 instances as
# sign-off's placed_cells counts them: the 574,330 components of its DEF less 246,509
# decap, 108,320 filler and 15,509 tap cells, the 20 ingress SRAMs and the four slices.
# The ECO may add 3% of them and move 2%, rounded down.
[[goal]]
figure = "cells_added"
max = 6119

[[goal]]
figure = "cells_moved"
max = 4079
