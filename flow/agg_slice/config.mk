# Slice layout settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
include $(PROJECT_ROOT)/tools/tools.mk

export PLATFORM = asap7
export DESIGN_NAME = agg_slice
export DESIGN_NICKNAME = agg_slice

# Design
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export VERILOG_FILES = $(SLICE_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/agg_slice/func.sdc

# Cells and macros
export ASAP7_USE_VT = LVT RVT
export ADDITIONAL_LEFS = $(PLATFORM_HOME)/asap7/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_HOME)/asap7/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
#
# Outline: the first full pass placed 17,671 um2 of cells, taps and SRAMs (11,236 um2 of
# them the 40 SRAMs of 8.36 x 33.6 um), so 62% utilization asks for 17,671 / 0.62 =
# 28,500 um2. The height takes four SRAMs a column (134.4 um) and a band of 13.6 um for the
# boundary registers under them, 150.12 um with the margins. The width takes ten columns
# (83.6 um) and five channels, one for each pair of columns whose pins face each other. A
# die of 190.08 x 150.12 um (28,535 um2, 330 steps of the top's 0.576 um track pitch) with
# the core 1.08 um inside it gives channels of 20.736 um, a whole number of M3 and M5
# tracks, whose rows stay wider than the 14 um that taps need beside the SRAMs' 2 um halos.
# The margin keeps the edge pins clear of the grid straps.
export DIE_AREA = 0 0 190.08 150.12
export CORE_AREA = 1.08 1.08 189.0 149.04
export MAX_ROUTING_LAYER = M6

# Floorplan hooks
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/common/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/agg_slice/macro_place.tcl
export PDN_TCL = $(FLOW_DIR)/agg_slice/pdn.tcl

# Pins on M3 and M5, since the 105 pins of the west end share the width of one column
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/agg_slice/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5

# Placement
#
# Pack the cells tightly, since the loops through the SRAMs and the exponent sent to every
# lane are bound by wire. Densities of 0.80 to 0.90 gave better slack than 0.65 to 0.75 on
# the same netlist, and global routing found 1.5 to 2% of the die crowded at each of them.
export PLACE_DENSITY = 0.85
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/agg_slice/place_repair.tcl

# Margins
#
# Hold is repaired for the 10 ps of uncertainty of the later revision and the 6 ps by which
# flat timing of the top reads worse than the slice alone, against the 5 ps of the SDC, and
# for the 4 ps that the first pass lost between the repair's estimate and the extracted
# layout: 5 + 6 + 4 = 15 ps.
export HOLD_SLACK_MARGIN = 15

# Clock tree
#
# The trees are built from LVT buffers, which gave the core tree 206 ps of latency at the
# slow corner in a trial on the placed slice, against 290 ps with the libraries' own mix.
# The SRAM clock gates stay off the tree while it is built and are hung on it after
# (sram_clocks.tcl). The bound on skew, which the router's tree builder takes from
# tools.mk, keeps the port registers inside the sign-off window round the mean arrival.
export PRE_CTS_TCL = $(FLOW_DIR)/agg_slice/pre_cts.tcl
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} $(SLICE_CTS_SKEW)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/agg_slice/post_cts.tcl
export SLICE_SDC_FILE = $(SDC_FILE)

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/agg_slice/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/agg_slice/post_global_route.tcl

# Final report
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/agg_slice/final_report.tcl
