# Gate-level and four-state simulation checks

# Tool paths
FLOW_HOME ?= /opt/orfs/flow
SIM_EXE ?= /usr/local/bin/poppy
SIM_LAYOUT_EXE ?= /usr/local/bin/laypnr
SIM_PYTHON ?= python3
SIM_THREADS ?= 4

# Project folders, from the repository root
SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
GATESIM_WORK ?= $(SIM_ROOT)/build/gatesim
GATESIM_CELLS = $(GATESIM_WORK)/cells
SIM_SLICE_RESULTS ?= $(SIM_ROOT)/build/flow_slice/results/asap7/agg_slice/base
SIM_SLICE_LOGS ?= $(SIM_ROOT)/build/flow_slice/logs/asap7/agg_slice/base
SIM_TOP_RESULTS ?= $(SIM_ROOT)/build/flow_top/results/asap7/kanawha_agg/eco
SIM_TOP_LOGS ?= $(SIM_ROOT)/build/flow_top/logs/asap7/kanawha_agg/base
SIM_SLICE_NETLIST ?= $(SIM_SLICE_RESULTS)/6_final.v
SIM_SLICE_SYNTH ?= $(SIM_ROOT)/build/flow_slice/synth/agg_slice.v
SIM_TOP_SYNTH ?= $(SIM_ROOT)/build/flow_top/synth/kanawha_agg.v

# The top's flush runs on its routed database
SIM_TOP_ODB ?= $(SIM_TOP_RESULTS)/6_final.odb
SIM_TOP_NETLIST ?= $(GATESIM_WORK)/kanawha_agg/kanawha_agg_$(basename $(notdir $(SIM_TOP_ODB))).v

# Logs in which the stitching hooks list the chains
SIM_SLICE_SCAN_LOG ?= $(SIM_SLICE_LOGS)/4_1_cts.log
SIM_TOP_SCAN_LOG ?= $(SIM_TOP_LOGS)/3_3_place_gp.log

# Order lists from good netlists, which the chains must keep through the ECO (none by default)
SIM_SLICE_ORDER ?=
SIM_TOP_ORDER ?=

# Four-state simulation from X. Netlists run on the kit's cell models without their
# timing, RTL on the project's own macro and clock gate models.
SIMULATOR ?= $(SIM_EXE) sim -nospecify --threads $(SIM_THREADS)
RTL_SIMULATOR ?= $(SIM_EXE) sim --threads $(SIM_THREADS)

# Cell models: the kit has RVT models only, so the LVT and SLVT cells get renamed run-time
# copies, without the shared primitives that the RVT file already defines
SIM_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_KIT_FILES = AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
SIM_SRAM_MODELS = $(SIM_ROOT)/rtl/models/fakeregfile_128x64.sv $(SIM_ROOT)/rtl/models/fakeregfile_64x64.sv

.PHONY: gatesim-cells simulator-command rtl-simulator-command scan-flush-agg_slice scan-flush-kanawha_agg \
  reset-x-check reset-x-check-rtl reset-x-check-netlist reset-x-check-layout gatesim-checks

simulator-command:
	@echo '$(SIMULATOR)'

rtl-simulator-command:
	@echo '$(RTL_SIMULATOR)'

gatesim-cells: $(GATESIM_CELLS)/copied

$(GATESIM_CELLS)/copied:
	@test -d $(SIM_KIT_MODELS) || { echo "gatesim: $(SIM_KIT_MODELS) is missing"; exit 4; }
	rm -rf $(GATESIM_CELLS)
	mkdir -p $(GATESIM_CELLS)
	for name in $(SIM_KIT_FILES); do \
	  cp $(SIM_KIT_MODELS)/asap7sc7p5t_$$name.v $(GATESIM_CELLS)/R_$$name.v || exit 4; \
	  for flavour in L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" -e '/^primitive/,/^endprimitive/d' \
	      $(SIM_KIT_MODELS)/asap7sc7p5t_$$name.v > $(GATESIM_CELLS)/$${flavour}_$$name.v || exit 4; \
	  done; \
	done
	touch $@

# Netlist of a laypnr database of either level, without its physical-only cells
define SIM_WRITE_VERILOG
	mkdir -p $(dir $@)
	printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' $< $@ > $(dir $@)write_verilog_$*.tcl
	$(SIM_LAYOUT_EXE) -exit -no_init -threads $(SIM_THREADS) $(dir $@)write_verilog_$*.tcl \
	  > $(dir $@)write_verilog_$*.log 2>&1 || { cat $(dir $@)write_verilog_$*.log; exit 4; }
endef

$(GATESIM_WORK)/kanawha_agg/kanawha_agg_%.v: $(SIM_TOP_RESULTS)/%.odb
	$(SIM_WRITE_VERILOG)

$(GATESIM_WORK)/agg_slice/agg_slice_%.v: $(SIM_SLICE_RESULTS)/%.odb
	$(SIM_WRITE_VERILOG)

# Scan flush of each level
scan-flush-agg_slice: gatesim-cells
	cd $(SIM_ROOT) && $(SIM_PYTHON) scripts/scan_flush.py --simulator '$(SIMULATOR)' --level agg_slice \
	  --netlist $(SIM_SLICE_NETLIST) \
	  --cells $(GATESIM_CELLS) --model rtl/models/fakeregfile_128x64.sv --flow-log $(SIM_SLICE_SCAN_LOG) \
	  --work $(GATESIM_WORK)/scan_flush_agg_slice --save-order $(GATESIM_WORK)/scan_flush_agg_slice/chain_order.txt \
	  $(addprefix --expect-order ,$(SIM_SLICE_ORDER))

scan-flush-kanawha_agg: gatesim-cells $(SIM_TOP_NETLIST)
	cd $(SIM_ROOT) && $(SIM_PYTHON) scripts/scan_flush.py --simulator '$(SIMULATOR)' --level kanawha_agg \
	  --netlist $(SIM_TOP_NETLIST) \
	  --slice-netlist $(SIM_SLICE_NETLIST) --cells $(GATESIM_CELLS) \
	  $(addprefix --model ,$(SIM_SRAM_MODELS)) --flow-log $(SIM_TOP_SCAN_LOG) --flow-log $(SIM_SLICE_SCAN_LOG) \
	  --work $(GATESIM_WORK)/scan_flush_kanawha_agg --save-order $(GATESIM_WORK)/scan_flush_kanawha_agg/chain_order.txt \
	  $(addprefix --expect-order ,$(SIM_TOP_ORDER))

# Four-state reset check of the top's RTL and of its synthesized netlist
reset-x-check: reset-x-check-rtl reset-x-check-netlist

reset-x-check-rtl:
	cd $(SIM_ROOT) && $(SIM_PYTHON) scripts/reset_x_check.py --simulator '$(RTL_SIMULATOR)' --rtl design.json \
	  --model tb/models/ICGx1_ASAP7_75t_R.sv $(addprefix --model ,$(SIM_SRAM_MODELS)) \
	  --work $(GATESIM_WORK)/reset_x_rtl

reset-x-check-netlist: gatesim-cells
	cd $(SIM_ROOT) && $(SIM_PYTHON) scripts/reset_x_check.py --simulator '$(SIMULATOR)' \
	  --netlist $(SIM_TOP_SYNTH) --netlist $(SIM_SLICE_SYNTH) --cells $(GATESIM_CELLS) \
	  $(addprefix --model ,$(SIM_SRAM_MODELS)) --work $(GATESIM_WORK)/reset_x_netlist

# The same on the placed top and the routed slice, with their scan chains stitched
reset-x-check-layout: gatesim-cells $(SIM_TOP_NETLIST)
	cd $(SIM_ROOT) && $(SIM_PYTHON) scripts/reset_x_check.py --simulator '$(SIMULATOR)' \
	  --netlist $(SIM_TOP_NETLIST) --netlist $(SIM_SLICE_NETLIST) --cells $(GATESIM_CELLS) \
	  $(addprefix --model ,$(SIM_SRAM_MODELS)) --work $(GATESIM_WORK)/reset_x_layout

gatesim-checks:
	$(MAKE) -f $(SIM_ROOT)/tools/sim.mk scan-flush-agg_slice
	$(MAKE) -f $(SIM_ROOT)/tools/sim.mk scan-flush-kanawha_agg
	$(MAKE) -f $(SIM_ROOT)/tools/sim.mk reset-x-check
	$(MAKE) -f $(SIM_ROOT)/tools/sim.mk reset-x-check-layout
