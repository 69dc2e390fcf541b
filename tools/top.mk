# Top-level stage commands

# Tool paths, as in tools.mk
FLOW_HOME ?= /opt/orfs/flow
SYNTH_EXE ?= /usr/local/bin/gatesyn
export OPENROAD_EXE ?= /usr/local/bin/laypnr
VIEWER_EXE ?= openroad
THREADS ?= 4

# The top's runs repeat exactly at a fixed thread count: its records come from 8
TOP_THREADS ?= 8

# Project folders, from the repository root
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TOP_WORK ?= $(PROJECT_ROOT)/build/flow_top
TOP_SYNTH_DIR = $(TOP_WORK)/synth
TOP_NETLIST = $(TOP_SYNTH_DIR)/kanawha_agg.v
TOP_RTL ?= $(filter-out $(PROJECT_ROOT)/rtl/models/%,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
TOP_RESULTS = $(TOP_WORK)/results/asap7/kanawha_agg/base

# Slice views: the slice flow's abstract, or any other LEF and Liberty given on the command line
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/flow_slice/results/asap7/agg_slice/base
SLICE_LEF ?= $(SLICE_VIEWS)/agg_slice.lef
SLICE_SLOW_LIB ?= $(SLICE_VIEWS)/agg_slice_slow.lib
SLICE_FAST_LIB ?= $(SLICE_VIEWS)/agg_slice_fast.lib

# Synthesis: gatesyn writes the netlist that the stock flow takes as SYNTH_NETLIST_FILES
$(TOP_NETLIST): $(TOP_RTL) $(SLICE_SLOW_LIB) $(wildcard $(PROJECT_ROOT)/constraints/kanawha_agg/*.sdc) $(PROJECT_ROOT)/tools/top_synth.tcl
	mkdir -p $(TOP_SYNTH_DIR)
	cd $(PROJECT_ROOT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NUM_CORES=$(TOP_THREADS) \
	  $(SYNTH_EXE) tools/top_synth.tcl $(TOP_SYNTH_DIR) $(SLICE_SLOW_LIB) $(TOP_RTL) 2>&1 | tee $(TOP_SYNTH_DIR).log

# Layout: the stock flow with laypnr in place of openroad, as for the slice
TOP_FLOW = $(MAKE) -C $(PROJECT_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/kanawha_agg/config.mk WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) SLICE_LEF=$(SLICE_LEF) SLICE_SLOW_LIB=$(SLICE_SLOW_LIB) SLICE_FAST_LIB=$(SLICE_FAST_LIB) \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*'
TOP_KEEP_SYNTH = -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# laypnr's tree builder spends skew on timing unless its own -max_skew bounds it
export TOP_CTS_OPTIONS = -max_skew 30

# laypnr's timer settings that make the repairs and the final report time as sign-off does
export TOP_TIMING_TCL = $(PROJECT_ROOT)/tools/top_timing.tcl

.PHONY: kanawha_agg-netlist kanawha_agg-synth kanawha_agg-def kanawha_agg-image kanawha_agg-congestion-image
kanawha_agg-netlist: $(TOP_NETLIST)

# Hand the netlist and the functional SDC to the stock flow in place of its Yosys step
kanawha_agg-synth: $(TOP_NETLIST)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(PROJECT_ROOT)/constraints/kanawha_agg/func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) $(TOP_KEEP_SYNTH) synth

# Any stage or step of the stock flow: floorplan, place, do-3_3_place_gp, ...
kanawha_agg-%: $(TOP_NETLIST)
	$(TOP_FLOW) $(TOP_KEEP_SYNTH) $*

# Post-route ECO of the routed top (flow/kanawha_agg/eco.tcl) as a flow variant of its
# own, whose fill stage it writes; the stock final report and GDS merge then run on it
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/kanawha_agg/eco
.PHONY: kanawha_agg-eco
kanawha_agg-eco:
	mkdir -p $(TOP_ECO_RESULTS)
	$(TOP_FLOW) FLOW_VARIANT=eco ECO_FROM=$(TOP_RESULTS) RUN_SCRIPT=$(PROJECT_ROOT)/flow/kanawha_agg/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco run
	test -s $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# DEF of the placed top, for pictures and the early sign-off
kanawha_agg-def:
	cd $(PROJECT_ROOT) && DEF_FROM=$(TOP_RESULTS)/3_place.odb DEF_TO=$(TOP_WORK)/kanawha_agg_placed.def \
	  $(OPENROAD_EXE) -exit -no_init flow/common/write_def.tcl

# Picture of the placed top from that DEF
kanawha_agg-image: kanawha_agg-def
	cd $(PROJECT_ROOT) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  SLICE_LEF=$(SLICE_LEF) PICTURE_DEF=$(TOP_WORK)/kanawha_agg_placed.def \
	  PICTURE_PNG=$(TOP_WORK)/kanawha_agg_placed.png PICTURE_RESOLUTION=0.5 \
	  $(VIEWER_EXE) -exit -no_init flow/kanawha_agg/picture.tcl

# Congestion map of the east strip, from the placed top's DEF, global routed by openroad
kanawha_agg-congestion-image: kanawha_agg-def
	cd $(PROJECT_ROOT) && QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  SLICE_LEF=$(SLICE_LEF) PICTURE_DEF=$(TOP_WORK)/kanawha_agg_placed.def \
	  PICTURE_PNG=$(TOP_WORK)/kanawha_agg_congestion.png \
	  $(VIEWER_EXE) -exit -no_init -threads $(THREADS) flow/kanawha_agg/congestion_picture.tcl
