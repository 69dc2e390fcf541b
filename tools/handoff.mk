# Hand-off views

# Tool paths, as in tools.mk
FLOW_HOME ?= /opt/orfs/flow
export OPENROAD_EXE ?= /usr/local/bin/laypnr
THREADS ?= 4
PYTHON ?= python3

# Project folders, from the repository root
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HANDOFF_DIR ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
handoff_platform = $(FLOW_HOME)/platforms/asap7
handoff_sram_128x64 = $(handoff_platform)/lib/NLDM/fakeregfile_128x64.lib
handoff_sram_64x64 = $(handoff_platform)/lib/NLDM/fakeregfile_64x64.lib

# Routed layouts of each revision and level, and the slice views that each top was built on
HANDOFF_A0_SLICE ?= $(PROJECT_ROOT)/build/flow_slice/results/asap7/agg_slice/base
HANDOFF_A0_SLICE_VIEWS ?= $(PROJECT_ROOT)/build/flow_slice/views
HANDOFF_A0_TOP ?= $(PROJECT_ROOT)/build/flow_top/results/asap7/kanawha_agg/eco
HANDOFF_B0_SLICE ?= $(PROJECT_ROOT)/build/eco_slice/results/asap7/agg_slice/b0
HANDOFF_B0_SLICE_VIEWS ?= $(PROJECT_ROOT)/build/eco_slice/views
HANDOFF_B0_TOP ?= $(PROJECT_ROOT)/build/eco_top/results/asap7/kanawha_agg/b0

# One level of one revision, into HANDOFF_DIR/REVISION/LEVEL:
#   1 revision, 2 level, 3 routed results, 4 views SDC, 5 mode SDC prefix,
#   6 macro libraries with CORNER for the corner's name, 7 make target that builds the layout
# Every input is looked for first, so that a level not built yet fails with its name. Each
# corner's views and each mode's constraints are written in a session of their own.
define HANDOFF_LEVEL
	@for input in $(3)/6_final.odb $(3)/6_final.def $(3)/6_final.v $(3)/6_final.gds \
	    $(foreach corner,slow typical fast,$(subst CORNER,$(corner),$(6))); do \
	  test -s $$input || { echo "handoff: FAIL $(1) $(2) cannot be built: missing $${input#$(PROJECT_ROOT)/} (make $(7))"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/$(1)/$(2) $(HANDOFF_LOGS)/$(1)_$(2)
	mkdir -p $(HANDOFF_DIR)/$(1)/$(2) $(HANDOFF_LOGS)/$(1)_$(2)
	@echo "handoff: $(1) $(2) from $(3)"
	@for corner in slow typical fast; do \
	  echo "handoff: $(1) $(2) $$corner views"; \
	  (cd $(PROJECT_ROOT) && PLATFORM_DIR=$(handoff_platform) VIEW_DESIGN=$(2) VIEW_CORNER=$$corner \
	    VIEW_RESULTS=$(3) VIEW_DIR=$(HANDOFF_DIR)/$(1)/$(2) VIEW_SDC_FILE=$(4) \
	    VIEW_MACRO_LIBS="$$(echo '$(6)' | sed "s/CORNER/$$corner/g")" \
	    $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/common/block_views.tcl \
	    > $(HANDOFF_LOGS)/$(1)_$(2)/views_$$corner.log 2>&1) \
	  || { echo "handoff: FAIL $(1) $(2) $$corner views, see $(HANDOFF_LOGS)/$(1)_$(2)/views_$$corner.log"; exit 1; }; \
	done
	@for mode in func shift; do \
	  echo "handoff: $(1) $(2) $$mode constraints"; \
	  (cd $(PROJECT_ROOT) && PLATFORM_DIR=$(handoff_platform) VIEW_DESIGN=$(2) VIEW_MODE=$$mode \
	    VIEW_RESULTS=$(3) VIEW_DIR=$(HANDOFF_DIR)/$(1)/$(2) VIEW_SDC_FILE=$(5)$$mode.sdc \
	    VIEW_SPEF=$(HANDOFF_DIR)/$(1)/$(2)/$(2)_slow.spef VIEW_MACRO_LIBS="$(subst CORNER,slow,$(6))" \
	    $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) flow/common/mode_sdc.tcl \
	    > $(HANDOFF_LOGS)/$(1)_$(2)/sdc_$$mode.log 2>&1) \
	  || { echo "handoff: FAIL $(1) $(2) $$mode constraints, see $(HANDOFF_LOGS)/$(1)_$(2)/sdc_$$mode.log"; exit 1; }; \
	done
	cp $(3)/6_final.gds $(HANDOFF_DIR)/$(1)/$(2)/$(2).gds
	cp $(3)/6_final.v $(HANDOFF_DIR)/$(1)/$(2)/$(2).v
	cd $(PROJECT_ROOT) && $(PYTHON) scripts/pin_order.py $(3)/6_final.def -o $(HANDOFF_DIR)/$(1)/$(2)/$(2).pins
	cd $(PROJECT_ROOT) && $(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR)/$(1)/$(2) --revision $(1) --level $(2) \
	  --source $(3) --expect $(2).gds $(2).lef $(2).v $(2).pins $(2)_func.sdc $(2)_shift.sdc \
	  $(foreach corner,slow typical fast,$(2)_$(corner).lib $(2)_$(corner).spef)
endef

.PHONY: agg_slice-handoff kanawha_agg-handoff agg_slice-b0-handoff kanawha_agg-b0-handoff
agg_slice-handoff:
	$(call HANDOFF_LEVEL,A0,agg_slice,$(HANDOFF_A0_SLICE),constraints/agg_slice/views.sdc,constraints/agg_slice/,$(handoff_sram_128x64),slice-route)

kanawha_agg-handoff:
	$(call HANDOFF_LEVEL,A0,kanawha_agg,$(HANDOFF_A0_TOP),constraints/kanawha_agg/views.sdc,constraints/kanawha_agg/,$(handoff_sram_64x64) $(HANDOFF_A0_SLICE_VIEWS)/agg_slice_CORNER.lib,top-route)

agg_slice-b0-handoff:
	$(call HANDOFF_LEVEL,B0,agg_slice,$(HANDOFF_B0_SLICE),constraints/agg_slice/b0_views.sdc,constraints/agg_slice/b0_,$(handoff_sram_128x64),slice-b0)

kanawha_agg-b0-handoff:
	$(call HANDOFF_LEVEL,B0,kanawha_agg,$(HANDOFF_B0_TOP),constraints/kanawha_agg/b0_views.sdc,constraints/kanawha_agg/b0_,$(handoff_sram_64x64) $(HANDOFF_B0_SLICE_VIEWS)/agg_slice_CORNER.lib,top-b0)

# Slice timing budget: flat timing of the routed top with its slices at SS in the
# functional mode, measured at every core-clock pin of each slice, into doc/slice_budget.rst.
# It fails where the top takes more than a group's budget.
ifeq ($(filter %tools/flat.mk,$(MAKEFILE_LIST)),)
include $(PROJECT_ROOT)/tools/flat.mk
endif
SLICE_BUDGET_WORK ?= $(HANDOFF_DIR)/budget
SLICE_BUDGET_RUN ?= $(patsubst $(PROJECT_ROOT)/%,%,$(FLAT_TOP_NETLIST)) with $(patsubst $(PROJECT_ROOT)/%,%,$(FLAT_BLOCK_NETLIST))
SLICE_BUDGET_NOTE ?=
SLICE_BUDGET_SDC ?= constraints/kanawha_agg/func.sdc
SLICE_BUDGET_RST ?= doc/slice_budget.rst
.PHONY: slice-budget
slice-budget:
	mkdir -p $(SLICE_BUDGET_WORK)
	cd $(PROJECT_ROOT) && FLAT_TOP=kanawha_agg FLAT_LIBS="$(FLAT_slow_LIBS)" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) FLAT_BLOCK_SPEF=$(FLAT_BLOCK_SPEF) \
	  FLAT_BLOCK_INSTANCES="$(FLAT_BLOCK_INSTANCES)" FLAT_SDC=$(SLICE_BUDGET_SDC) \
	  $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) scripts/slice_budget.tcl > $(SLICE_BUDGET_WORK)/budget.log 2>&1 \
	  || { echo "slice budget: FAIL the timer stopped, see $(SLICE_BUDGET_WORK)/budget.log"; grep BUDGET_ERROR $(SLICE_BUDGET_WORK)/budget.log; exit 1; }
	cd $(PROJECT_ROOT) && $(PYTHON) scripts/slice_budget.py $(SLICE_BUDGET_WORK)/budget.log --run '$(SLICE_BUDGET_RUN)' \
	  $(if $(SLICE_BUDGET_NOTE),--note '$(SLICE_BUDGET_NOTE)') -o $(SLICE_BUDGET_RST)

# Clock insertion delay of both revisions and levels at every corner, one session each,
# into doc/clock_insertion.rst
CLOCK_INSERTION_WORK ?= $(HANDOFF_DIR)/insertion
CLOCK_INSERTION_DOC ?= doc/clock_insertion.rst
CLOCK_INSERTION_RUN ?= $(subst $(PROJECT_ROOT)/,,the A0 slice in $(HANDOFF_A0_SLICE), the A0 top in $(HANDOFF_A0_TOP), \
  the B0 slice in $(HANDOFF_B0_SLICE) and the B0 top in $(HANDOFF_B0_TOP))
insertion_libs_slow = $(call flat_cell_libs,WC_NLDM_LIB_FILES)
insertion_libs_typical = $(call flat_cell_libs,TC_NLDM_LIB_FILES)
insertion_libs_fast = $(call flat_cell_libs,BC_NLDM_LIB_FILES)

# One level of one revision at the three corners:
#   1 revision, 2 level, 3 routed results, 4 functional SDC, 5 macro libraries with CORNER
#   for the corner's name, 6 masters of the hard blocks, 7 make target that builds the layout,
#   8 make target that builds the hard blocks' views, 9 parasitics file in the results
define INSERTION_LEVEL
	@for input in $(3)/6_final.odb $(3)/$(9); do \
	  test -s $$input || { echo "clock insertion: FAIL $(1) $(2) cannot be timed: missing $${input#$(PROJECT_ROOT)/} (make $(7))"; exit 1; }; \
	done
	@for input in $(foreach corner,slow typical fast,$(subst CORNER,$(corner),$(5))); do \
	  test -s $$input || { echo "clock insertion: FAIL $(1) $(2) cannot be timed: missing $${input#$(PROJECT_ROOT)/}$(if $(8), (make $(8)))"; exit 1; }; \
	done
	@$(foreach corner,slow typical fast,echo "clock insertion: $(1) $(2) $(corner)"; \
	  (cd $(PROJECT_ROOT) && INSERTION_LEVEL=$(2) INSERTION_REVISION=$(1) INSERTION_CORNER=$(corner) \
	    INSERTION_RESULTS=$(3) INSERTION_SPEF_NAME=$(9) INSERTION_SDC=$(4) INSERTION_BLOCK_CELLS="$(6)" \
	    INSERTION_LIBS="$(insertion_libs_$(corner)) $(subst CORNER,$(corner),$(5))" \
	    $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) scripts/clock_insertion.tcl \
	    > $(CLOCK_INSERTION_WORK)/$(1)_$(2)_$(corner).log 2>&1) \
	  || { echo "clock insertion: FAIL $(1) $(2) $(corner), see $(CLOCK_INSERTION_WORK)/$(1)_$(2)_$(corner).log"; \
	    grep INSERTION_ERROR $(CLOCK_INSERTION_WORK)/$(1)_$(2)_$(corner).log; exit 1; };)
endef

.PHONY: clock-insertion
clock-insertion:
	mkdir -p $(CLOCK_INSERTION_WORK)
	rm -f $(CLOCK_INSERTION_WORK)/*.log
	$(call INSERTION_LEVEL,A0,agg_slice,$(HANDOFF_A0_SLICE),constraints/agg_slice/func.sdc,$(handoff_sram_128x64),,slice-route,,6_final.spef)
	$(call INSERTION_LEVEL,A0,kanawha_agg,$(HANDOFF_A0_TOP),constraints/kanawha_agg/func.sdc,$(handoff_sram_64x64) $(HANDOFF_A0_SLICE_VIEWS)/agg_slice_CORNER.lib,agg_slice,top-route,slice-route,6_final_rcx.spef)
	$(call INSERTION_LEVEL,B0,agg_slice,$(HANDOFF_B0_SLICE),constraints/agg_slice/b0_func.sdc,$(handoff_sram_128x64),,slice-b0,,6_final.spef)
	$(call INSERTION_LEVEL,B0,kanawha_agg,$(HANDOFF_B0_TOP),constraints/kanawha_agg/b0_func.sdc,$(handoff_sram_64x64) $(HANDOFF_B0_SLICE_VIEWS)/agg_slice_CORNER.lib,agg_slice,top-b0,slice-b0,6_final_rcx.spef)
	cd $(PROJECT_ROOT) && $(PYTHON) scripts/clock_insertion.py $(CLOCK_INSERTION_WORK) --run '$(CLOCK_INSERTION_RUN)' \
	  -o $(CLOCK_INSERTION_DOC)
