include = ["signoff/kanawha_agg.limits.toml", "signoff/kanawha_agg.bumps.toml"]
design = "design.json"

# The top is seven times the slice, so every tool gets three times its time-out
patience = 3

# The top's work folder and flow variant: the post-route ECO's results by default;
# -D work=... -D variant=base judges another run's layout before its ECO
[vars]
work = "build/flow_top"
variant = "eco"

[files]
synth = "$work/synth/kanawha_agg.v"
def = "$work/results/asap7/kanawha_agg/$variant/6_final.def"
gds = "$work/results/asap7/kanawha_agg/$variant/6_final.gds"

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
sdc = ["constraints/kanawha_agg/func.sdc"]

# scan shift mode
[[mode]]
name = "shift"
sdc = ["constraints/kanawha_agg/shift.sdc"]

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

# hardened shard slice
[[macro]]
name = "agg_slice"
lef = "build/flow_slice/views/agg_slice.lef"
gds = "build/flow_slice/results/asap7/agg_slice/base/6_final.gds"
lib = { slow = "build/flow_slice/views/agg_slice_slow.lib", typical = "build/flow_slice/views/agg_slice_typical.lib", fast = "build/flow_slice/views/agg_slice_fast.lib" }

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
