# Top flow settings

flow_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
project_dir := $(abspath $(flow_dir)/../..)

# Design
export PLATFORM = asap7
export DESIGN_NAME = kanawha_agg
export DESIGN_NICKNAME = kanawha_agg
export VERILOG_FILES = $(filter-out $(project_dir)/rtl/models/%,$(wildcard $(project_dir)/rtl/*.sv))
export SDC_FILE = $(project_dir)/constraints/kanawha_agg/func.sdc
export ASAP7_USE_VT = LVT RVT

# Macros: the hardened slice, with a timing view for each corner, and the ingress SRAMs
platform_dir = $(FLOW_HOME)/platforms/asap7
slice_views = $(project_dir)/build/flow_slice/views
SLICE_LEF ?= $(slice_views)/agg_slice.lef
SLICE_SLOW_LIB ?= $(slice_views)/agg_slice_slow.lib
SLICE_FAST_LIB ?= $(slice_views)/agg_slice_fast.lib
SLICE_GDS ?= $(project_dir)/build/flow_slice/results/asap7/agg_slice/base/6_final.gds
export ADDITIONAL_LEFS = $(SLICE_LEF) $(platform_dir)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(platform_dir)/lib/NLDM/fakeregfile_64x64.lib $(SLICE_SLOW_LIB)
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Corners: repair at the slow one, hold also at the fast one
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(platform_dir)/lib/NLDM/fakeregfile_64x64.lib $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(platform_dir)/lib/NLDM/fakeregfile_64x64.lib $(SLICE_FAST_LIB)

# Floorplan
#
# The west strip is 44.928 um wide (78 steps of 0.576 um, the common pitch of the tracks
# on M1 to M7, so that both slice columns stand on track). It holds the two SRAM columns
# and 16 um of rows between them for the ingress queues (1,450 um2 of cells). Two
# 190.08 um slices with a plain channel of 11.52 um between them (the widest step of
# that pitch under 12 um) and an east strip of 87.48 um make 524.088 um. The east strip
# holds the four response buffers, 4,700 um2 a port with their read multiplexers, each in
# the quarter of the strip beside its pins (9,560 um2). At 75.96 um (8,300 um2 a port),
# the strip's middle, where the response words turn north and south from the band, asked
# for up to 148% of the tracks that detailed routing can fill, and a post-route ECO
# there did not close its route; 20 more track steps give it 15% more room. The central band carries about
# 2,600 horizontal signals on M2, M4 and M6, which have 62 tracks a micron together; with
# 30% of them left to long wires beside the cells' own wiring and the grid, that takes
# 139 um, so two 150.12 um slices and a band of 139.6 um fill a core of 439.8 um. A margin
# of four rows (1.08 um) at each edge keeps the rails inside the die: 524.088 x 442.16 um,
# 1.185:1.
export DIE_AREA = 0 0 524.088 442.16
export CORE_AREA = 1.08 1.08 523.008 441.08
export FOOTPRINT_TCL = $(flow_dir)/pins.tcl
export PRE_FLOORPLAN_TCL = $(project_dir)/flow/common/dont_use.tcl
export MACRO_PLACEMENT_TCL = $(flow_dir)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(project_dir)/flow/common/scan_swap.tcl
export PDN_TCL = $(flow_dir)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(flow_dir)/boundary_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(flow_dir)/place_repair.tcl

# Clock tree
#
# The core clock runs from its pin on a fixed trunk to a root at the middle of the band,
# midway between the four slice clock pins (clock_trunk.tcl), and the tree is built from
# there; the ring clock gets a tree of its own from its pin. Naming the root's net as the
# one to build on would leave the nets behind the clock gates unbuilt (a 656-flop gate
# then had a 10 ns edge), so the builder starts from the pins and keeps the trunk. Its
# skew bound comes from tools/top.mk.
export PRE_CTS_TCL = $(flow_dir)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  $(TOP_CTS_OPTIONS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(flow_dir)/post_cts.tcl
export TOP_SDC_FILE = $(SDC_FILE)

# Margins
#
# Hold is repaired for the 10 ps of uncertainty of the later revision and the 6 ps by which
# flat timing reads worse than the top alone, against the 5 ps of the SDC.
export HOLD_SLACK_MARGIN = 11

# The post-route ECO pads the ends that hold repair leaves under 10 ps, so that the later
# revision's 10 ps of uncertainty finds them met, where setup has 40 ps to give: the port
# input register g_ingress[2].u_queue.input_valid read -3.0 ps on run B22 with sign-off's
# port budgets, and most of its short paths' own branches of the address check had 40 ps
# and more. With 30 ps, pads at 31.7 and 32.4 ps took setup to -2.4 ps once extracted.
export ECO_PAD_GOAL = 10
export ECO_PAD_SETUP = 40

# After its route, the ECO extracts the result and pads again where an end reads under
# that goal, in up to three rounds: the estimates of every wire, taken after a pad, read
# that register 12 ps better than the extracted result
export ECO_EXTRACT_ROUNDS = 3

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(flow_dir)/post_global_route.tcl

# Routing: signals up to M7, M8 and M9 for the supply mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(flow_dir)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(flow_dir)/post_final_report.tcl
