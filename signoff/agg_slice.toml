include = "signoff/agg_slice.limits.toml"
design = "designs/agg_slice.json"

[files]
synth = "build/flow_slice/synth/agg_slice.v"
def = "build/flow_slice/results/asap7/agg_slice/base/6_final.def"
gds = "build/flow_slice/results/asap7/agg_slice/base/6_final.gds"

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
sdc = ["constraints/agg_slice/func.sdc"]

# scan shift mode
[[mode]]
name = "shift"
sdc = ["constraints/agg_slice/shift.sdc"]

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
