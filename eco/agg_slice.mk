# Slice B0 ECO settings

ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ECO_DIR)/../flow/agg_slice/config.mk

# Base layout and the B0 constraints
export ECO_FROM ?= $(PROJECT_ROOT)/build/flow_slice/results/asap7/agg_slice/base
export ECO_SDC_FILE = $(PROJECT_ROOT)/constraints/agg_slice/b0_func.sdc

# Transition repair
#
# Nets that the repair changes are timed on estimated wires until the final report
# extracts them, so the repair aims 10% under the 75 ps limit (67.5 ps).
export ECO_SLEW_MARGIN = 10

# Setup repair at the slow corner. Without it, the transition repair's buffers took the
# base slice's +3.8 ps to -1.95 ps on the extracted B0 layout, at an SRAM write data pin.
export ECO_REPAIR_SETUP = 1

# Hold repair
#
# Hold is repaired at the fast corner against 10 ps of uncertainty and 6 ps more, by
# which flat timing of the top reads hold inside a slice worse than the slice alone.
# Hold buffers may add at most 2% of the cells, inside the 3% that the ECO may add.
export ECO_HOLD_MARGIN = 6
export ECO_HOLD_BUFFER_PERCENT = 2

# Final report: extraction, both corners and the slice's clock report. The base run's
# final trim of the SRAM clock gates is left out, since the tree is frozen. The report
# extracts the layout again as sign-off does and times it on that extraction.
export POST_FINAL_REPORT_TCL = $(ECO_DIR)/final_report.tcl
export ECO_CLOCK_REPORT = $(PROJECT_ROOT)/flow/agg_slice/clock_report.tcl
export ECO_EXTRACT = 1
export ECO_EXTRACT_TCL = $(PROJECT_ROOT)/flow/common/extract.tcl
