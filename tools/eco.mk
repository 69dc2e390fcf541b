# Revision B0 ECO stage commands

# Tool paths, as in tools.mk
FLOW_HOME ?= /opt/orfs/flow
export OPENROAD_EXE ?= /usr/local/bin/laypnr
ECO_THREADS ?= 4

# Project folders, from the repository root
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_SLICE_WORK ?= $(PROJECT_ROOT)/build/eco_slice
ECO_SLICE_RESULTS = $(ECO_SLICE_WORK)/results/asap7/agg_slice/b0
ECO_SLICE_VIEWS = $(ECO_SLICE_WORK)/views
ECO_TOP_WORK ?= $(PROJECT_ROOT)/build/eco_top
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results/asap7/kanawha_agg/b0

# Routed base layouts that the ECO starts from
ECO_SLICE_FROM ?= $(PROJECT_ROOT)/build/flow_slice/results/asap7/agg_slice/base
ECO_TOP_FROM ?= $(PROJECT_ROOT)/build/flow_top/results/asap7/kanawha_agg/eco

# Options of laypnr's own timing repair. Neither setup nor hold repair moves a cell for
# timing, since every move counts against the ECO's allowance. Hold repair also pads
# ends that meet the margin narrowly (RSZ-9495), which on the slice took 525 buffers for
# 0.4 ps at 775 ends that already met it, so it repairs only the ends under its margin.
export ECO_HOLD_OPTIONS ?= -skip_cell_moves -hold_missed_only
export ECO_SETUP_OPTIONS ?= -skip_cell_moves

# The stock flow on each level's B0 settings, with laypnr in place of openroad, as a
# flow variant of its own in a work folder of its own
ECO_DONT_USE = '*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*'
ECO_SLICE_FLOW = $(MAKE) -C $(PROJECT_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/eco/agg_slice.mk WORK_HOME=$(ECO_SLICE_WORK) FLOW_VARIANT=b0 \
  NUM_CORES=$(ECO_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) ECO_FROM=$(ECO_SLICE_FROM) \
  DONT_USE_CELLS=$(ECO_DONT_USE)
ECO_TOP_FLOW = $(MAKE) -C $(PROJECT_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/eco/kanawha_agg.mk WORK_HOME=$(ECO_TOP_WORK) FLOW_VARIANT=b0 \
  NUM_CORES=$(ECO_THREADS) OPENROAD_EXE=$(OPENROAD_EXE) ECO_FROM=$(ECO_TOP_FROM) \
  SLICE_LEF=$(ECO_SLICE_VIEWS)/agg_slice.lef SLICE_SLOW_LIB=$(ECO_SLICE_VIEWS)/agg_slice_slow.lib \
  SLICE_FAST_LIB=$(ECO_SLICE_VIEWS)/agg_slice_fast.lib SLICE_GDS=$(ECO_SLICE_RESULTS)/6_final.gds \
  DONT_USE_CELLS=$(ECO_DONT_USE)

# Run the ECO script as the variant's fill stage, then the stock final report and GDS
# merge on it. The ECO keeps a copy of the base layout it started from, written as DEF
# for sign-off's frozen check, since the base work folder may be rebuilt.
define ECO_STAGE
	mkdir -p $(2)
	$(1) RUN_SCRIPT=$(PROJECT_ROOT)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -s $(2)/6_1_fill.odb
	$(1) do-6_final.sdc do-6_report do-gds
	cd $(PROJECT_ROOT) && DEF_FROM=$(2)/6_0_routed.odb DEF_TO=$(2)/6_0_routed.def \
	  $(OPENROAD_EXE) -exit -no_init flow/common/write_def.tcl
endef

.PHONY: agg_slice-b0 agg_slice-b0-views kanawha_agg-b0
agg_slice-b0:
	$(call ECO_STAGE,$(ECO_SLICE_FLOW),$(ECO_SLICE_RESULTS))

# Timing views and abstract of the B0 slice for the top's B0, each corner in a session
# of its own, as for the base slice
agg_slice-b0-views:
	mkdir -p $(ECO_SLICE_VIEWS)
	for corner in slow typical fast; do \
	  (cd $(PROJECT_ROOT) && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_CORNER=$$corner \
	    VIEW_RESULTS=$(ECO_SLICE_RESULTS) VIEW_DIR=$(ECO_SLICE_VIEWS) SLICE_SDC_FILE=constraints/agg_slice/b0_views.sdc \
	    $(OPENROAD_EXE) -exit -no_init -threads $(ECO_THREADS) flow/agg_slice/views.tcl) || exit 1; \
	done

kanawha_agg-b0:
	$(call ECO_STAGE,$(ECO_TOP_FLOW),$(ECO_TOP_RESULTS))
