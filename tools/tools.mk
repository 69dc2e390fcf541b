# Tools and stage commands

# Tool paths
FLOW_HOME ?= /opt/orfs/flow
SYNTH_EXE ?= /usr/local/bin/gatesyn
export OPENROAD_EXE ?= /usr/local/bin/laypnr
THREADS ?= 4

# Project folders, from the repository root
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SLICE_WORK ?= $(PROJECT_ROOT)/build/flow_slice
SLICE_SYNTH_DIR = $(SLICE_WORK)/synth
SLICE_NETLIST = $(SLICE_SYNTH_DIR)/agg_slice.v
SLICE_RTL ?= $(filter-out $(PROJECT_ROOT)/rtl/models/%,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/agg_slice/$(or $(FLOW_VARIANT),base)

# Synthesis: gatesyn writes the netlist that the stock flow takes as SYNTH_NETLIST_FILES
$(SLICE_NETLIST): $(SLICE_RTL) $(wildcard $(PROJECT_ROOT)/constraints/agg_slice/*.sdc) $(PROJECT_ROOT)/tools/synth.tcl
	mkdir -p $(SLICE_SYNTH_DIR)
	cd $(PROJECT_ROOT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NUM_CORES=$(THREADS) \
	  bash -o pipefail -c '$(SYNTH_EXE) tools/synth.tcl $(SLICE_SYNTH_DIR) $(SLICE_RTL) 2>&1 | tee $(SLICE_SYNTH_DIR)/synth.log'

# Layout: the stock flow with laypnr in place of openroad. The platform sets DONT_USE_CELLS
# with '=', so the slice's list goes on the command line. After the first synth step the copied
# netlist is marked old, or every call would redo every stage.
SLICE_FLOW = $(MAKE) -C $(PROJECT_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/agg_slice/config.mk WORK_HOME=$(SLICE_WORK) \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(OPENROAD_EXE) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*'
SLICE_KEEP_SYNTH = -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

# laypnr's tree builder spends skew on timing unless its own -max_skew bounds it (30 ps)
SLICE_CTS_SKEW = -max_skew 30

.PHONY: agg_slice-netlist agg_slice-synth agg_slice-def agg_slice-image
agg_slice-netlist: $(SLICE_NETLIST)

agg_slice-synth: $(SLICE_NETLIST)
	$(SLICE_FLOW) synth

# Any stage or step of the stock flow: floorplan, place, do-2_2_floorplan_macro, ...
# These take the netlist of the last agg_slice-synth.
agg_slice-%:
	$(SLICE_FLOW) $(SLICE_KEEP_SYNTH) $*

# DEF of the placed slice, for pictures and the early sign-off
SLICE_PLACED_DEF = $(SLICE_WORK)/agg_slice_placed.def
agg_slice-def:
	cd $(PROJECT_ROOT) && DEF_FROM=$(SLICE_RESULTS)/3_place.odb DEF_TO=$(SLICE_PLACED_DEF) \
	  $(OPENROAD_EXE) -exit -no_init flow/common/write_def.tcl

# Picture of the placed slice, drawn by openroad from that DEF
VIEWER_EXE ?= /usr/local/bin/openroad
agg_slice-image: agg_slice-def
	cd $(PROJECT_ROOT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(SLICE_PLACED_DEF) \
	  PICTURE_PNG=$(SLICE_WORK)/agg_slice_placed.png PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	  $(VIEWER_EXE) -exit -no_init flow/common/picture.tcl

# Timing views and abstract of the routed slice for the top, from the views' SDC (the
# functional one without the inputs' driving cell), each corner in a session of its own
SLICE_VIEWS = $(SLICE_WORK)/views
.PHONY: agg_slice-views
agg_slice-views:
	mkdir -p $(SLICE_VIEWS)
	for corner in slow typical fast; do \
	  (cd $(PROJECT_ROOT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_CORNER=$$corner \
	    VIEW_RESULTS=$(SLICE_RESULTS) VIEW_DIR=$(SLICE_VIEWS) SLICE_SDC_FILE=constraints/agg_slice/views.sdc \
	    $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/agg_slice/views.tcl) || exit 1; \
	done
