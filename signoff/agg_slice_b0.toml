include = "signoff/agg_slice.limits.toml"
design = "designs/agg_slice.json"

# The RTL is unchanged, so the base synthesis stands; the layout is the ECO's
[files]
synth = "build/flow_slice/synth/agg_slice.v"
def = "build/eco_slice/results/asap7/agg_slice/b0/6_final.def"
gds = "build/eco_slice/results/asap7/agg_slice/b0/6_final.gds"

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

# slice boundary budget, by port group, as constraints/agg_slice/ports.sdc sets it: the
# top's transit registers launch the operation inputs and its pull capture registers take
# the pull outputs. Every port gets the least share of each direction, the scan enable's
# and the scan outputs', and the groups above it are named.
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 45.0]

[[timing.port]]
name = "op_valid"
input_pct = [0.0, 49.0]

[[timing.port]]
name = "op_kind*"
input_pct = [0.0, 51.0]

[[timing.port]]
name = "op_slot*"
input_pct = [0.0, 49.0]

[[timing.port]]
name = "op_iteration*"
input_pct = [0.0, 47.0]

[[timing.port]]
name = "op_worker*"
input_pct = [0.0, 51.0]

[[timing.port]]
name = "op_port*"
input_pct = [0.0, 51.0]

[[timing.port]]
name = "op_elements*"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "pull_*"
output_pct = [0.0, 50.0]

[[timing.port]]
name = "slice_ready"
output_pct = [0.0, 65.0]

# ring ports, passed from slice to slice with no register between
[[timing.port]]
name = "ring_*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/agg_slice/b0_func.sdc"]

# scan shift mode
[[mode]]
name = "shift"
sdc = ["constraints/agg_slice/b0_shift.sdc"]

# sum and version SRAMs
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.sv"]

# ingress SRAMs, which the top-level bench that tests the slice needs
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.sv"]

# resets, synchronized at both edges by two plain flops
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "outside pins, asserted and released through the two-flop reset synchronizer of each domain"

# transfer round levels and the ring-in-reset flag
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_transfer.acknowledge", "u_ring_node.u_transfer.request", "u_ring_reset_sync.logic_reset"]
reason = "four-phase request and acknowledge levels, and the ring's logic reset seen by the core, each through a two-flop synchronizer"

# configuration and counter words of the transfer round
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_transfer.transfer_config", "u_ring_node.u_transfer.core_snapshot"]
reason = "held still from before the request (resp. acknowledge) rises until after the other side has loaded them on the synchronized level"

# scan added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# The ECO starts from the routed base slice, and keeps a copy of it as DEF
# (6_0_routed.def), since the base work folder may be rebuilt. Floorplan, pins, clock
# tree and scan chains are frozen: the outline, the ports with their shapes and order,
# the tree's cells, places and sinks, and the logic, in which only sizes and buffers may
# differ, so that every scan link keeps its flops. No key of this table covers the
# macros and the supply grid alone; the ECO locks every cell it does not change, macros
# included, and touches no supply net, and the macros and grid checks judge the result.
[frozen]
start = "build/eco_slice/results/asap7/agg_slice/b0/6_0_routed.def"
keep = ["outline", "ports", "pins", "pin_order", "clock_tree", "logic"]
reason = "revision B0 is an ECO on the routed base slice that may only resize cells and add buffers and delay cells"

# The routed base slice has 48,537 instances as sign-off's placed_cells counts them: the
# 94,420 components of its DEF less 26,720 decap, 13,825 filler and 5,298 tap cells and
# the 40 SRAMs. The ECO may add 3% of them and move 2%, rounded down.
[[goal]]
figure = "cells_added"
max = 1456

[[goal]]
figure = "cells_moved"
max = 970
