# Kanawha-AGG build

.DEFAULT_GOAL := help

include tools/tools.mk
include tools/top.mk
include tools/equivalence.mk
include tools/sim.mk
include tools/flat.mk
include tools/clock_nets.mk
include tools/handoff.mk
include tools/eco.mk
-include model/model.mk

SIGNOFF ?= signoff
PYTHON ?= python3
SIGNOFF_CORES ?= 4

SLICE_FINAL_ODB = $(SLICE_RESULTS)/6_final.odb
SLICE_FINAL_DEF = $(SLICE_RESULTS)/6_final.def
SLICE_LOGS = $(SLICE_WORK)/logs/asap7/agg_slice/base
TOP_PLACED_DEF = $(TOP_WORK)/kanawha_agg_placed.def
TOP_PLACED_ODB = $(TOP_RESULTS)/3_place.odb
TOP_FINAL_ODB = $(TOP_ECO_RESULTS)/6_final.odb
TOP_FINAL_DEF = $(TOP_ECO_RESULTS)/6_final.def
TOP_LOGS = $(TOP_WORK)/logs/asap7/kanawha_agg/base
TOP_ECO_LOGS = $(TOP_WORK)/logs/asap7/kanawha_agg/eco

# A check whose miss may stand as a row of signoff/pending: make fails on an unlisted
# miss, and on a listed row that no longer misses
OPEN_ITEM = $(PYTHON) scripts/open_items.py run

.PHONY: help ci ci-function ci-layout function mutants unit-tests bench-figures \
  slice-place slice-route slice-early slice-route-check slice-layout-check slice-equivalence \
  top-place top-route top-early top-route-check top-layout-check top-equivalence top-equivalence-synth \
  floorplan-check cell-mix-check own-checks signoff

help:
	@echo "make ci             what continuous integration runs (the README's test command)"
	@echo "make signoff        every level from a clean checkout to GDS, sign-off and the project's checks"
	@echo "make function       lock, design, bench and coverage sign-off checks of both levels"
	@echo "make mutants        mutant runs of the bench at both levels"
	@echo "make slice-place    synthesis, floorplan and placement of agg_slice"
	@echo "make slice-route    clock tree, routing, GDS and views of agg_slice"
	@echo "make top-place      synthesis, floorplan and placement of kanawha_agg"
	@echo "make top-route      clock tree, routing, ECO and GDS of kanawha_agg"
	@echo "make own-checks     flat timing, cell mix, scan flush and reset checks of the routed levels"
	@echo "make model          the protocol models (outside CI)"

# Check the sources, the bench and its coverage
function:
	$(SIGNOFF) run signoff/agg_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out build/signoff/agg_slice.function
	$(SIGNOFF) run signoff/kanawha_agg.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage --out build/signoff/kanawha_agg.function

mutants:
	$(SIGNOFF) run signoff/kanawha_agg.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/kanawha_agg.mutants
	$(SIGNOFF) run signoff/agg_slice.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/agg_slice.mutants

# Hold the bench's pull latency, pull rate and throughput to the specification
bench-figures:
	$(PYTHON) scripts/check_bench_figures.py 'build/signoff/kanawha_agg.function/bench/run.test=pulls,pull_stream.log' \
	  'build/signoff/kanawha_agg.function/bench/run.test=workload.log'

# Test the project's own scripts and model
unit-tests:
	$(PYTHON) -m pytest -q model scripts

# Place the slice, then take it through the clock tree, routing and GDS to its views
slice-place:
	$(MAKE) agg_slice-synth
	$(MAKE) agg_slice-place
	$(MAKE) agg_slice-def agg_slice-image

slice-route:
	$(MAKE) agg_slice-cts
	$(MAKE) agg_slice-route
	$(MAKE) agg_slice-finish
	$(MAKE) agg_slice-views

# Place the top on the routed slice's views, then take it through routing and its ECO to GDS
top-place:
	$(MAKE) kanawha_agg-synth
	$(MAKE) kanawha_agg-place
	$(MAKE) kanawha_agg-def kanawha_agg-image

top-route:
	$(MAKE) kanawha_agg-cts
	$(MAKE) kanawha_agg-route
	$(MAKE) kanawha_agg-finish
	$(MAKE) kanawha_agg-eco

# Hold the placed levels to their constraints, taps, macros and grid
slice-early:
	$(SIGNOFF) run signoff/agg_slice.toml -j $(SIGNOFF_CORES) --early $(SLICE_PLACED_DEF) --out build/signoff/agg_slice.early

top-early:
	$(SIGNOFF) run signoff/kanawha_agg.toml -j $(SIGNOFF_CORES) --early $(TOP_PLACED_DEF) --out build/signoff/kanawha_agg.early

slice-layout-check:
	$(SIGNOFF) run signoff/agg_slice.toml -j $(SIGNOFF_CORES) --only placement,macros,grid --out build/signoff/agg_slice.layout

top-layout-check:
	$(SIGNOFF) run signoff/kanawha_agg.toml -j $(SIGNOFF_CORES) --only placement,macros,grid --out build/signoff/kanawha_agg.layout

# Hold the routed levels to zero router markers and zero slack: the slice's in the flow's
# own report, the top's on OpenROAD's extraction, which sign-off runs, with sign-off's
# port budgets
slice-route-check:
	$(PYTHON) scripts/open_items.py route agg_slice --route $(SLICE_LOGS)/5_2_route.json --report $(SLICE_LOGS)/6_report.json

top-route-check:
	$(PYTHON) scripts/open_items.py route kanawha_agg --route $(TOP_ECO_LOGS)/6_0_eco.json --report $(TOP_ECO_LOGS)/6_report_extracted.json

# Prove the routed netlists equal to the RTL; the synthesized top is proved too
slice-equivalence:
	$(MAKE) equivalence-agg_slice NETLIST=$(SLICE_FINAL_ODB)

top-equivalence:
	$(MAKE) equivalence-kanawha_agg NETLIST=$(TOP_NETLIST)
	$(MAKE) equivalence-kanawha_agg NETLIST=$(TOP_FINAL_ODB)

# Hold the levels to the floorplan and scan targets
floorplan-check:
	$(PYTHON) scripts/check_floorplan.py agg_slice $(SLICE_FINAL_DEF) --stitched
	$(PYTHON) scripts/check_floorplan.py kanawha_agg $(TOP_PLACED_DEF) --var SLICE_LEF=$(SLICE_LEF) --stitched

# Hold buffers, SLVT share and the slice's utilization
cell-mix-check:
	$(OPEN_ITEM) cell_mix_agg_slice -- $(PYTHON) scripts/check_cell_mix.py agg_slice $(SLICE_FINAL_DEF) --utilization
	$(OPEN_ITEM) cell_mix_kanawha_agg -- $(PYTHON) scripts/check_cell_mix.py kanawha_agg $(TOP_FINAL_DEF) --lef $(SLICE_LEF)

# The project's checks of the routed levels: flat timing and skew across the hierarchy,
# the cell mix, scan chain flushes, the four-state reset run and the slice budget
own-checks:
	$(OPEN_ITEM) flat_timing_kanawha_agg -- $(MAKE) flat-timing
	$(MAKE) cell-mix-check
	$(OPEN_ITEM) scan_flush_agg_slice -- $(MAKE) scan-flush-agg_slice
	$(OPEN_ITEM) scan_flush_kanawha_agg -- $(MAKE) scan-flush-kanawha_agg
	$(OPEN_ITEM) reset_x_kanawha_agg -- $(MAKE) reset-x-check reset-x-check-layout
	$(OPEN_ITEM) slice_budget_kanawha_agg -- $(MAKE) slice-budget SLICE_BUDGET_WORK=$(PROJECT_ROOT)/build/slice_budget \
	  SLICE_BUDGET_RST=$(PROJECT_ROOT)/build/slice_budget/slice_budget.rst

# The project's checks of the B0 layouts: flat timing with B0's 10 ps of hold
# uncertainty, the cell mix, scan flushes that must keep the base chains' order, the
# four-state reset run on the B0 netlists and the slice budget
GATESIM_B0_WORK = $(PROJECT_ROOT)/build/gatesim_b0
SIM_B0_ARGS = GATESIM_WORK=$(GATESIM_B0_WORK) SIM_SLICE_RESULTS=$(ECO_SLICE_RESULTS) SIM_TOP_RESULTS=$(ECO_TOP_RESULTS)
.PHONY: own-checks-b0 scan-order-a0
own-checks-b0: scan-order-a0
	$(MAKE) flat-timing-b0
	$(PYTHON) scripts/check_cell_mix.py agg_slice $(ECO_SLICE_RESULTS)/6_final.def --utilization
	$(PYTHON) scripts/check_cell_mix.py kanawha_agg $(ECO_TOP_RESULTS)/6_final.def --lef $(ECO_SLICE_VIEWS)/agg_slice.lef
	$(MAKE) scan-flush-agg_slice $(SIM_B0_ARGS) SIM_SLICE_ORDER=$(GATESIM_WORK)/scan_flush_agg_slice/chain_order.txt
	$(MAKE) scan-flush-kanawha_agg $(SIM_B0_ARGS) SIM_TOP_ORDER=$(GATESIM_WORK)/scan_flush_kanawha_agg/chain_order.txt
	$(MAKE) reset-x-check-layout $(SIM_B0_ARGS)
	$(MAKE) slice-budget SLICE_BUDGET_WORK=$(PROJECT_ROOT)/build/slice_budget_b0 \
	  SLICE_BUDGET_RST=$(PROJECT_ROOT)/build/slice_budget_b0/slice_budget.rst SLICE_BUDGET_SDC=constraints/kanawha_agg/b0_func.sdc \
	  FLAT_TOP_NETLIST=$(ECO_TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(ECO_TOP_RESULTS)/6_final_rcx.spef \
	  FLAT_BLOCK_NETLIST=$(ECO_SLICE_RESULTS)/6_final.v FLAT_BLOCK_SPEF=$(ECO_SLICE_RESULTS)/6_final.spef

# The base chains' order, which the base levels' scan flushes save
scan-order-a0:
	test -s $(GATESIM_WORK)/scan_flush_agg_slice/chain_order.txt || $(MAKE) scan-flush-agg_slice
	test -s $(GATESIM_WORK)/scan_flush_kanawha_agg/chain_order.txt || $(MAKE) scan-flush-kanawha_agg

# Every level from a clean checkout to GDS, both revisions, then sign-off of all four
# configurations, the clock net check on each sign-off run's extraction, and the
# project's checks of both revisions. The slices' sign-off runs
# beside the top's layout. The two tops' runs go one after the other, since each holds
# up to about 20 GB and two side by side outgrew the machine's 47 GB; the project's checks run
# beside them. Thread counts are fixed. Each step writes its log, exit status and times
# to build/release, later steps run after a failed check so that every verdict is seen,
# and the target fails at the end if any step failed. SIGNOFF_RECORD=--record renews
# runs/signoff.csv from these runs.
RELEASE_DIR = build/release
RELEASE_SLICE_CORES ?= 3
RELEASE_TOP_CORES ?= 10
SIGNOFF_RECORD ?=
RELEASE_STEPS = slice-layout signoff-agg_slice clock-nets-agg_slice signoff-agg_slice_b0 clock-nets-agg_slice_b0 \
  top-layout signoff-kanawha_agg clock-nets-kanawha_agg signoff-kanawha_agg_b0 clock-nets-kanawha_agg_b0 \
  own-checks own-checks-b0
release_step = { date -u +%s > $(RELEASE_DIR)/$(1).start; $(2); echo $$? > $(RELEASE_DIR)/$(1).rc; \
  date -u +%s > $(RELEASE_DIR)/$(1).end; } > $(RELEASE_DIR)/$(1).log 2>&1
release_signoff = $(call release_step,signoff-$(1),$(SIGNOFF) run signoff/$(1).toml -j $(2) $(SIGNOFF_RECORD))
release_clock_nets = $(call release_step,clock-nets-$(1),$(OPEN_ITEM) clock_net_slew_$(1) -- $(MAKE) clock-nets-$(1))
release_passed = test "$$(cat $(RELEASE_DIR)/$(1).rc)" = 0 || { echo "release: step $(1) failed"; exit 1; }

.PHONY: release-summary
signoff:
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	git rev-parse HEAD > $(RELEASE_DIR)/commit
	$(call release_step,slice-layout,$(MAKE) slice-place && $(MAKE) slice-route && $(MAKE) slice-b0)
	$(call release_passed,slice-layout)
	{ $(call release_signoff,agg_slice,$(RELEASE_SLICE_CORES)); $(call release_clock_nets,agg_slice); } & \
	{ $(call release_signoff,agg_slice_b0,$(RELEASE_SLICE_CORES)); $(call release_clock_nets,agg_slice_b0); } & \
	$(call release_step,top-layout,$(MAKE) top-place && $(MAKE) top-route && $(MAKE) top-b0); wait
	$(call release_passed,top-layout)
	{ $(call release_step,own-checks,$(MAKE) floorplan-check && $(MAKE) own-checks); \
	  $(call release_step,own-checks-b0,$(MAKE) own-checks-b0); } & \
	$(call release_signoff,kanawha_agg,$(RELEASE_TOP_CORES)); $(call release_clock_nets,kanawha_agg); \
	$(call release_signoff,kanawha_agg_b0,$(RELEASE_TOP_CORES)); $(call release_clock_nets,kanawha_agg_b0); wait
	$(MAKE) release-summary

# Each step's exit status, time and verdict; fails on a failed or missing step, and on a
# sign-off run that ends in neither SIGNOFF PASS nor SIGNOFF OPEN
release-summary:
	@status=0; printf '%-24s %6s %8s  %s\n' step status minutes verdict; \
	for step in $(RELEASE_STEPS); do \
	  rc=$$(cat $(RELEASE_DIR)/$$step.rc 2>/dev/null) || rc=missing; \
	  start=$$(cat $(RELEASE_DIR)/$$step.start 2>/dev/null) || start=; \
	  end=$$(cat $(RELEASE_DIR)/$$step.end 2>/dev/null) || end=; \
	  if [ -n "$$start" ] && [ -n "$$end" ]; then minutes=$$(( (end - start + 30) / 60 )); else minutes=-; fi; \
	  verdict=; case $$step in signoff-*) \
	    verdict=$$(grep -h '^SIGNOFF ' $(RELEASE_DIR)/$$step.log 2>/dev/null | tail -n 1); \
	    case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) verdict="$${verdict:-no verdict}"; status=1;; esac;; \
	  esac; \
	  [ "$$rc" = 0 ] || status=1; \
	  printf '%-24s %6s %8s  %s\n' $$step $$rc $$minutes "$$verdict"; \
	done; \
	[ $$status -eq 0 ] && echo "release: every step passed" || echo "release: a step failed or is missing"; \
	exit $$status

# Everything that continuous integration runs, in two independent halves
ci:
	$(MAKE) ci-function
	$(MAKE) ci-layout

ci-function:
	$(MAKE) unit-tests
	$(MAKE) function
	$(MAKE) bench-figures
	$(MAKE) mutants

ci-layout:
	$(MAKE) slice-place
	$(MAKE) slice-early
	$(MAKE) slice-route
	$(MAKE) slice-route-check slice-layout-check slice-equivalence
	$(MAKE) top-place
	$(MAKE) top-early
	$(MAKE) top-route
	$(MAKE) top-route-check top-layout-check top-equivalence
	$(MAKE) floorplan-check own-checks
	$(MAKE) slice-b0
	$(MAKE) slice-b0-route-check slice-b0-equivalence
	$(OPEN_ITEM) layout_kanawha_agg_b0 -- $(MAKE) top-b0 top-b0-route-check top-b0-equivalence

# Revision B0: the ECO on each routed base level, the slice's views for the top, and
# the proof of the B0 slice against the RTL
.PHONY: slice-b0 top-b0 slice-b0-equivalence
slice-b0:
	$(MAKE) agg_slice-b0
	$(MAKE) agg_slice-b0-views

top-b0:
	$(MAKE) kanawha_agg-b0

slice-b0-equivalence:
	$(MAKE) equivalence-agg_slice NETLIST=$(ECO_SLICE_RESULTS)/6_final.odb EQUIVALENCE_WORK=$(ECO_SLICE_WORK)/equivalence

top-b0-equivalence:
	$(MAKE) equivalence-kanawha_agg NETLIST=$(ECO_TOP_RESULTS)/6_final.odb EQUIVALENCE_WORK=$(ECO_TOP_WORK)/equivalence

# Flat timing of the B0 hierarchy, on the B0 constraints: the hold paths must show B0's
# 10 ps of uncertainty, against which hold is judged
.PHONY: flat-timing-b0
flat-timing-b0:
	$(MAKE) flat-timing FLAT_WORK=$(PROJECT_ROOT)/build/flat_b0 FLAT_MODES='b0_func b0_shift' \
	  FLAT_TOP_NETLIST=$(ECO_TOP_RESULTS)/6_final.v FLAT_TOP_SPEF=$(ECO_TOP_RESULTS)/6_final_rcx.spef \
	  FLAT_BLOCK_NETLIST=$(ECO_SLICE_RESULTS)/6_final.v FLAT_BLOCK_SPEF=$(ECO_SLICE_RESULTS)/6_final.spef \
	  FLAT_CHECK_ARGS='--read-hold-uncertainty-ps 10 --b0-hold-uncertainty-ps 10 --skew-mode b0_func'

# Hold each B0 level to zero router markers and zero slack in its final report, read on
# sign-off's extraction at both levels.
.PHONY: slice-b0-route-check top-b0-route-check top-b0-equivalence
slice-b0-route-check:
	$(PYTHON) scripts/open_items.py route agg_slice_b0 --route $(ECO_SLICE_WORK)/logs/asap7/agg_slice/b0/6_0_eco.json \
	  --report $(ECO_SLICE_WORK)/logs/asap7/agg_slice/b0/6_report_extracted.json

top-b0-route-check:
	$(PYTHON) scripts/open_items.py route kanawha_agg_b0 --route $(ECO_TOP_WORK)/logs/asap7/kanawha_agg/b0/6_0_eco.json \
	  --report $(ECO_TOP_WORK)/logs/asap7/kanawha_agg/b0/6_report_extracted.json

# Hand-off views of both revisions at both levels into build/handoff/REVISION/LEVEL, each
# with its manifest. A level whose layout is not built yet fails the target with its name.
.PHONY: handoff pin-order
handoff:
	$(MAKE) -k agg_slice-handoff kanawha_agg-handoff agg_slice-b0-handoff kanawha_agg-b0-handoff clock-insertion

# Pin order of each level into doc/pins. The top's pins are fixed at the floorplan, so its
# placed DEF serves until the routed one exists.
PIN_ORDER_TOP_DEF = $(if $(wildcard $(TOP_FINAL_DEF)),$(TOP_FINAL_DEF),$(TOP_PLACED_DEF))
PIN_ORDER_SLICE_NOTE = The routed slice of revision A0. Revision B0 keeps its pins.
PIN_ORDER_TOP_NOTE = $(if $(wildcard $(TOP_FINAL_DEF)),The routed top of revision A0 after its ECO.,The placed top of the current floorplan. Its pins are fixed at the floorplan and routing keeps them.) Revision B0 keeps its pins.
pin-order:
	mkdir -p doc/pins
	$(PYTHON) scripts/pin_order.py $(SLICE_FINAL_DEF) --command 'make pin-order' --note '$(PIN_ORDER_SLICE_NOTE)' \
	  -o doc/pins/agg_slice.pins
	$(PYTHON) scripts/pin_order.py $(PIN_ORDER_TOP_DEF) --command 'make pin-order' --note '$(PIN_ORDER_TOP_NOTE)' \
	  -o doc/pins/kanawha_agg.pins
