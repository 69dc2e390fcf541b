# Clock net transitions at the slow corner

# Tool paths, as in tools.mk
FLOW_HOME ?= /opt/orfs/flow
export OPENROAD_EXE ?= /usr/local/bin/laypnr
THREADS ?= 4
PYTHON ?= python3

# Project folders, from the repository root
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CLOCK_NETS_WORK ?= $(PROJECT_ROOT)/build/clock_nets
CLOCK_NETS_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff

# The specification's transition limit on every clock net, in ps
CLOCK_NETS_LIMIT ?= 50
CLOCK_NETS_CLOCKS ?= core_clk ring_clk

# Libraries and abstracts. The slow cell and SRAM libraries are flat.mk's, so this file is
# included after it; the top adds the slice's own slow view and abstract.
CLOCK_NETS_LIBS ?= $(FLAT_slow_LIBS)
clock_nets_lef = $(FLOW_HOME)/platforms/asap7/lef
CLOCK_NETS_LEFS ?= $(addprefix $(clock_nets_lef)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_SRAM_1x_220121a.lef \
  fakeregfile_64x64.lef fakeregfile_128x64.lef)
CLOCK_NETS_SLICE_VIEWS_kanawha_agg ?= $(PROJECT_ROOT)/build/flow_slice/views
CLOCK_NETS_SLICE_VIEWS_kanawha_agg_b0 ?= $(PROJECT_ROOT)/build/eco_slice/views

# Each configuration's layout and slow parasitics, from its sign-off run. laypnr refuses
# the final.odb that sign-off writes (ORD-0054, an older database schema), so the layout is
# the final.def that sign-off writes beside it from the same database; an .odb that
# laypnr wrote is read as a database.
CLOCK_NETS_FROM_agg_slice ?= $(CLOCK_NETS_SIGNOFF)/agg_slice
CLOCK_NETS_FROM_agg_slice_b0 ?= $(CLOCK_NETS_SIGNOFF)/agg_slice_b0
CLOCK_NETS_FROM_kanawha_agg ?= $(CLOCK_NETS_SIGNOFF)/kanawha_agg
CLOCK_NETS_FROM_kanawha_agg_b0 ?= $(CLOCK_NETS_SIGNOFF)/kanawha_agg_b0
CLOCK_NETS_LAYOUT_agg_slice ?= $(CLOCK_NETS_FROM_agg_slice)/layout/final.def
CLOCK_NETS_LAYOUT_agg_slice_b0 ?= $(CLOCK_NETS_FROM_agg_slice_b0)/layout/final.def
CLOCK_NETS_LAYOUT_kanawha_agg ?= $(CLOCK_NETS_FROM_kanawha_agg)/layout/final.def
CLOCK_NETS_LAYOUT_kanawha_agg_b0 ?= $(CLOCK_NETS_FROM_kanawha_agg_b0)/layout/final.def
CLOCK_NETS_SPEF_agg_slice ?= $(CLOCK_NETS_FROM_agg_slice)/parasitics/SS.spef
CLOCK_NETS_SPEF_agg_slice_b0 ?= $(CLOCK_NETS_FROM_agg_slice_b0)/parasitics/SS.spef
CLOCK_NETS_SPEF_kanawha_agg ?= $(CLOCK_NETS_FROM_kanawha_agg)/parasitics/SS.spef
CLOCK_NETS_SPEF_kanawha_agg_b0 ?= $(CLOCK_NETS_FROM_kanawha_agg_b0)/parasitics/SS.spef

# Constraints of each configuration, and the libraries and abstracts of each level
CLOCK_NETS_SDC_agg_slice ?= $(PROJECT_ROOT)/constraints/agg_slice/func.sdc
CLOCK_NETS_SDC_agg_slice_b0 ?= $(PROJECT_ROOT)/constraints/agg_slice/b0_func.sdc
CLOCK_NETS_SDC_kanawha_agg ?= $(PROJECT_ROOT)/constraints/kanawha_agg/func.sdc
CLOCK_NETS_SDC_kanawha_agg_b0 ?= $(PROJECT_ROOT)/constraints/kanawha_agg/b0_func.sdc
CLOCK_NETS_LIBS_agg_slice = $(CLOCK_NETS_LIBS)
CLOCK_NETS_LIBS_agg_slice_b0 = $(CLOCK_NETS_LIBS)
CLOCK_NETS_LIBS_kanawha_agg = $(CLOCK_NETS_LIBS) $(CLOCK_NETS_SLICE_VIEWS_kanawha_agg)/agg_slice_slow.lib
CLOCK_NETS_LIBS_kanawha_agg_b0 = $(CLOCK_NETS_LIBS) $(CLOCK_NETS_SLICE_VIEWS_kanawha_agg_b0)/agg_slice_slow.lib
CLOCK_NETS_LEFS_agg_slice = $(CLOCK_NETS_LEFS)
CLOCK_NETS_LEFS_agg_slice_b0 = $(CLOCK_NETS_LEFS)
CLOCK_NETS_LEFS_kanawha_agg = $(CLOCK_NETS_LEFS) $(CLOCK_NETS_SLICE_VIEWS_kanawha_agg)/agg_slice.lef
CLOCK_NETS_LEFS_kanawha_agg_b0 = $(CLOCK_NETS_LEFS) $(CLOCK_NETS_SLICE_VIEWS_kanawha_agg_b0)/agg_slice.lef

# Time one configuration (first argument) of a design (second) in a session of its own,
# then judge its log
define CLOCK_NETS_RUN
	@[ -n "$(strip $(CLOCK_NETS_LIBS))" ] || { echo "clock nets $(1): no libraries given (CLOCK_NETS_LIBS)"; exit 1; }
	@for input in $(CLOCK_NETS_LAYOUT_$(1)) $(CLOCK_NETS_SPEF_$(1)) $(CLOCK_NETS_SDC_$(1)) \
	    $(CLOCK_NETS_LIBS_$(1)) $(CLOCK_NETS_LEFS_$(1)); do \
	  [ -r $$input ] || { echo "clock nets $(1): missing input $$input"; exit 1; }; \
	done
	mkdir -p $(CLOCK_NETS_WORK)
	cd $(PROJECT_ROOT) && CLOCK_NETS_DESIGN=$(2) CLOCK_NETS_LAYOUT=$(CLOCK_NETS_LAYOUT_$(1)) \
	  CLOCK_NETS_SPEF=$(CLOCK_NETS_SPEF_$(1)) CLOCK_NETS_SDC=$(CLOCK_NETS_SDC_$(1)) \
	  CLOCK_NETS_LIBS="$(strip $(CLOCK_NETS_LIBS_$(1)))" CLOCK_NETS_LEFS="$(strip $(CLOCK_NETS_LEFS_$(1)))" \
	  CLOCK_NETS_LIMIT=$(CLOCK_NETS_LIMIT) CLOCK_NETS_CLOCKS="$(CLOCK_NETS_CLOCKS)" \
	  $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) scripts/clock_nets.tcl > $(CLOCK_NETS_WORK)/$(1).log 2>&1; \
	  status=$$?; [ $$status -eq 0 ] || echo "CLOCK_NET_ERROR the timer exited with $$status" >> $(CLOCK_NETS_WORK)/$(1).log
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_clock_nets.py --limit $(CLOCK_NETS_LIMIT) $(addprefix --clock ,$(CLOCK_NETS_CLOCKS)) \
	  --design $(2) $(CLOCK_NETS_WORK)/$(1).log
endef

# One target a configuration; with make -k, clock-nets judges all four even where one fails
.PHONY: clock-nets clock-nets-agg_slice clock-nets-agg_slice_b0 clock-nets-kanawha_agg clock-nets-kanawha_agg_b0
clock-nets: clock-nets-agg_slice clock-nets-agg_slice_b0 clock-nets-kanawha_agg clock-nets-kanawha_agg_b0

clock-nets-agg_slice:
	$(call CLOCK_NETS_RUN,agg_slice,agg_slice)

clock-nets-agg_slice_b0:
	$(call CLOCK_NETS_RUN,agg_slice_b0,agg_slice)

clock-nets-kanawha_agg:
	$(call CLOCK_NETS_RUN,kanawha_agg,kanawha_agg)

clock-nets-kanawha_agg_b0:
	$(call CLOCK_NETS_RUN,kanawha_agg_b0,kanawha_agg)
