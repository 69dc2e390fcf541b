# Equivalence checks against the RTL

# Tool paths
FLOW_HOME ?= /opt/orfs/flow
EQCHECK_EXE ?= /usr/local/bin/eqcheck
EQCHECK_REFERENCE_EXE ?= /usr/local/bin/gatesyn
EQCHECK_LAYOUT_EXE ?= /usr/local/bin/laypnr
EQCHECK_PYTHON ?= python3
EQCHECK_THREADS ?= 4
EQCHECK_WALL ?= 900
EQCHECK_MEMORY ?= 16

# Project folders, from the repository root
EQCHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
EQUIVALENCE_WORK ?= $(EQCHECK_ROOT)/build/eqcheck
EQCHECK_RTL ?= $(wildcard $(EQCHECK_ROOT)/rtl/*.sv)
EQCHECK_JOB = $(EQCHECK_PYTHON) $(EQCHECK_ROOT)/tools/eqcheck_job.py

# Libraries: the slow corner of every flavour that repair may pick, and the macros
EQCHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_CELL_LIBS = $(foreach flavour,LVT RVT SLVT,$(addprefix $(EQCHECK_LIB_DIR)/asap7sc7p5t_, \
  AO_$(flavour)_SS_nldm_211120.lib.gz INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  OA_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib \
  SIMPLE_$(flavour)_SS_nldm_211120.lib.gz))
EQCHECK_LIBS_agg_slice = $(EQCHECK_CELL_LIBS) $(EQCHECK_LIB_DIR)/fakeregfile_128x64.lib
EQCHECK_LIBS_kanawha_agg = $(EQCHECK_CELL_LIBS) $(EQCHECK_LIB_DIR)/fakeregfile_64x64.lib

# Cells without logic, left out when a layout database is written as Verilog
EQCHECK_PHYSICAL_CELLS ?= TAPCELL* FILLER* DECAP*

# Leave out the scan outputs, which the RTL ties to 0. The top also leaves the slices' scan
# inputs unconnected in both designs, because the stitched chains put its own flops between
# them and the scan ports. With scan enable held at 0 the slice check shows that nothing
# reads them.
EQCHECK_REF_ARGS_agg_slice = --remove-port scan_out
EQCHECK_REF_ARGS_kanawha_agg = --remove-port scan_out --blackbox agg_slice
EQCHECK_JOB_ARGS_agg_slice = --remove-port scan_out
EQCHECK_JOB_ARGS_kanawha_agg = --remove-port scan_out --cut-pin agg_slice/scan_in
EQCHECK_CLOCKS = core_clk ring_clk
EQCHECK_CONSTANTS = scan_en=0

# Prove a layout of the top in two steps, through the netlist that its flow took. Against
# the RTL the relation search gave no answer within 900 s on the placed and routed top,
# with its 49,053 SDFH scan flops, while the synthesized netlist proves in seconds. The
# second step pairs the layout's registers with that netlist's by instance name and
# proves them equal register by register from the first clock edge, which is stricter
# than the first step's claim, so the layout inherits it.
EQCHECK_SYNTHESIS_kanawha_agg ?= $(EQCHECK_ROOT)/build/flow_top/results/asap7/kanawha_agg/base/1_2_yosys.v
EQCHECK_COMMON_ARGS = $(addprefix --clock ,$(EQCHECK_CLOCKS)) $(addprefix --constant ,$(EQCHECK_CONSTANTS)) \
  --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL) --memory $(EQCHECK_MEMORY)

.PHONY: equivalence-agg_slice equivalence-kanawha_agg

# One check: make equivalence-LEVEL NETLIST=net.v or NETLIST=stage.odb. The checker refuses
# paths through symbolic links (build/ is one), so it runs in the real folder, with its
# inputs one folder below.
define EQCHECK_RULE
equivalence-$(1):
	@test -n "$$(NETLIST)" || { echo "eqcheck: give NETLIST=netlist.v or NETLIST=layout.odb"; exit 4; }
	@test -f "$$(NETLIST)" || { echo "eqcheck: $$(NETLIST) is missing"; exit 4; }
	@set -e; \
	mkdir -p $$(EQUIVALENCE_WORK)/$(1); \
	work=$$$$(realpath $$(EQUIVALENCE_WORK)/$(1)); \
	rm -rf $$$$work/in $$$$work/reference $$$$work/netlist $$$$work/eqcheck.out $$$$work/eqcheck.log \
	  $$$$work/report.json $$$$work/summary.txt $$$$work/difference.vcd $$$$work/layout; \
	mkdir -p $$$$work/reference $$$$work/netlist; \
	echo "eqcheck: writing the reference of $(1) from the RTL"; \
	$$(EQCHECK_REFERENCE_EXE) ref --top $(1) $$(addprefix --lib ,$$(EQCHECK_LIBS_$(1))) $$(EQCHECK_REF_ARGS_$(1)) \
	  --threads $$(EQCHECK_THREADS) --findings $$$$work/reference/findings.txt -o $$$$work/reference/reference.v \
	  $$(EQCHECK_RTL) > $$$$work/reference/reference.log 2>&1 \
	  || { cat $$$$work/reference/reference.log; exit 4; }; \
	netlist=$$$$(realpath $$(NETLIST)); \
	case $$$$netlist in *.odb) \
	  echo "eqcheck: writing $$$$netlist as Verilog"; \
	  printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $$$$netlist '$$(EQCHECK_PHYSICAL_CELLS)' \
	    $$$$work/netlist/netlist.v > $$$$work/netlist/write_verilog.tcl; \
	  $$(EQCHECK_LAYOUT_EXE) -exit -no_init -threads $$(EQCHECK_THREADS) $$$$work/netlist/write_verilog.tcl \
	    > $$$$work/netlist/write_verilog.log 2>&1 || { cat $$$$work/netlist/write_verilog.log; exit 4; }; \
	  source=$$$$work/netlist/netlist.v;; \
	*) source=$$$$netlist;; \
	esac; \
	first=$$$$netlist; first_source=$$$$source; synthesis='$$(EQCHECK_SYNTHESIS_$(1))'; \
	if [ -n "$$$$synthesis" ]; then \
	  test -f $$$$synthesis || { echo "eqcheck: the synthesized netlist $$$$synthesis is missing"; exit 4; }; \
	fi; \
	if [ -n "$$$$synthesis" ] && ! cmp -s $$$$synthesis $$$$netlist; then \
	  first=$$$$(realpath $$$$synthesis); first_source=$$$$first; \
	  echo "eqcheck: step 1 of 2, the synthesized netlist against the RTL"; \
	fi; \
	$$(EQCHECK_JOB) --work $$$$work --top $(1) --netlist $$$$first_source --reference $$$$work/reference/reference.v \
	  $$(addprefix --liberty ,$$(EQCHECK_LIBS_$(1))) $$(EQCHECK_JOB_ARGS_$(1)) $$(EQCHECK_COMMON_ARGS); \
	echo "eqcheck: proving $$$$first against the RTL of $(1) in $$$$work"; \
	status=0; \
	(cd $$$$work && $$(EQCHECK_EXE) --config job.yaml > eqcheck.out 2>&1) || status=$$$$?; \
	grep -h 'Verdict' $$$$work/eqcheck.out || tail -n 20 $$$$work/eqcheck.out; \
	if [ $$$$status -ne 0 ]; then echo "eqcheck: $(1) FAILED with exit $$$$status (see $$$$work/eqcheck.log)"; exit $$$$status; fi; \
	$$(EQCHECK_JOB) --work $$$$work --netlist $$$$first --summarize; \
	if [ "$$$$first" != "$$$$netlist" ]; then \
	  echo "eqcheck: step 2 of 2, the layout against the synthesized netlist, register by register"; \
	  mkdir -p $$$$work/layout; \
	  $$(EQCHECK_JOB) --work $$$$work/layout --top $(1) --netlist $$$$source --reference $$$$first \
	    --netlist-reference --boxes $$$$work/reference/reference.v.boxes --registers paired \
	    $$(addprefix --liberty ,$$(EQCHECK_LIBS_$(1))) $$(EQCHECK_JOB_ARGS_$(1)) $$(EQCHECK_COMMON_ARGS); \
	  echo "eqcheck: proving $$$$netlist against $$$$first in $$$$work/layout"; \
	  (cd $$$$work/layout && $$(EQCHECK_EXE) --config job.yaml > eqcheck.out 2>&1) || status=$$$$?; \
	  grep -h 'Verdict' $$$$work/layout/eqcheck.out || tail -n 20 $$$$work/layout/eqcheck.out; \
	  if [ $$$$status -ne 0 ]; then echo "eqcheck: $(1) FAILED with exit $$$$status (see $$$$work/layout/eqcheck.log)"; exit $$$$status; fi; \
	  $$(EQCHECK_JOB) --work $$$$work/layout --netlist $$$$netlist --summarize; \
	fi; \
	echo "eqcheck: $(1) PASSED"
endef

$(foreach level,agg_slice kanawha_agg,$(eval $(call EQCHECK_RULE,$(level))))
