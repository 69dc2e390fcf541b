# Flat timing across the hierarchy

# Tool paths, as in tools.mk
FLOW_HOME ?= /opt/orfs/flow
export OPENROAD_EXE ?= /usr/local/bin/laypnr
THREADS ?= 4
PYTHON ?= python3

# Project folders, from the repository root
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLAT_WORK ?= $(PROJECT_ROOT)/build/flat

# Design: the top's final netlist and parasitics, with each slice copy's. The top's are
# OpenROAD's extraction, which sign-off runs and the top's final report writes: on run
# B22's second post-route ECO, the flow's own extraction read the port input register
# g_ingress[2].u_queue.input_valid's hold 5 ps better (+6.9 ps against +1.96 ps).
FLAT_TOP ?= kanawha_agg
FLAT_TOP_NETLIST ?= $(PROJECT_ROOT)/build/flow_top/results/asap7/kanawha_agg/eco/6_final.v
FLAT_TOP_SPEF ?= $(PROJECT_ROOT)/build/flow_top/results/asap7/kanawha_agg/eco/6_final_rcx.spef
FLAT_BLOCK_NETLIST ?= $(PROJECT_ROOT)/build/flow_slice/results/asap7/agg_slice/base/6_final.v
FLAT_BLOCK_SPEF ?= $(PROJECT_ROOT)/build/flow_slice/results/asap7/agg_slice/base/6_final.spef
FLAT_BLOCK_INSTANCES ?= u_slice0 u_slice1 u_slice2 u_slice3
FLAT_CONSTRAINTS ?= constraints/$(FLAT_TOP)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_CLOCKS ?= propagated

# Judgement: negative slack fails unless a limit below zero is given here
FLAT_CHECK_ARGS ?=

# Libraries of each corner: the cell lists that the flow takes for its corners, and the SRAMs
flat_platform = $(FLOW_HOME)/platforms/asap7
flat_cell_libs = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/agg_slice/config.mk WORK_HOME=$(FLAT_WORK)/settings print-$(1) \
  | sed -n 's/^$(1): //p')
flat_sram_libs = $(flat_platform)/lib/NLDM/fakeregfile_64x64.lib $(flat_platform)/lib/NLDM/fakeregfile_128x64.lib
FLAT_slow_LIBS ?= $(call flat_cell_libs,WC_NLDM_LIB_FILES) $(flat_sram_libs)
FLAT_fast_LIBS ?= $(call flat_cell_libs,BC_NLDM_LIB_FILES) $(flat_sram_libs)

# Time each mode and corner in a session of its own, then judge the logs together
.PHONY: flat-timing flat-timing-slice
flat-timing:
	mkdir -p $(FLAT_WORK)
	rm -f $(FLAT_WORK)/*_*.log
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    if [ $$corner = slow ]; then libs='$(FLAT_slow_LIBS)'; else libs='$(FLAT_fast_LIBS)'; fi; \
	    (cd $(PROJECT_ROOT) && FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_LIBS="$$libs" FLAT_TOP=$(FLAT_TOP) \
	      FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	      FLAT_BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) FLAT_BLOCK_SPEF=$(FLAT_BLOCK_SPEF) \
	      FLAT_BLOCK_INSTANCES="$(FLAT_BLOCK_INSTANCES)" FLAT_SDC=$(FLAT_CONSTRAINTS)/$$mode.sdc \
	      $(OPENROAD_EXE) -exit -no_init -threads $(THREADS) scripts/flat_timing.tcl \
	      > $(FLAT_WORK)/$${mode}_$$corner.log 2>&1); \
	    status=$$?; grep -E '^(FLAT|SKEW|SRAM_OFFSET)' $(FLAT_WORK)/$${mode}_$$corner.log; \
	    [ $$status -eq 0 ] || echo "FLAT_ERROR $$mode $$corner the timer exited with $$status" >> $(FLAT_WORK)/$${mode}_$$corner.log; \
	  done; \
	done
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_flat_timing.py --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --blocks $(words $(FLAT_BLOCK_INSTANCES)) $(FLAT_CHECK_ARGS) $(FLAT_WORK)/*_*.log

# The slice alone, with its own netlist, parasitics and constraints
FLAT_SLICE_WORK ?= $(PROJECT_ROOT)/build/flat_slice
flat-timing-slice:
	$(MAKE) -f $(PROJECT_ROOT)/tools/flat.mk flat-timing FLAT_WORK=$(FLAT_SLICE_WORK) \
	  FLAT_TOP=agg_slice FLAT_TOP_NETLIST=$(FLAT_BLOCK_NETLIST) FLAT_TOP_SPEF=$(FLAT_BLOCK_SPEF) FLAT_BLOCK_INSTANCES=
