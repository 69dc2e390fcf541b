# Top B0 ECO settings

ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ECO_DIR)/../flow/kanawha_agg/config.mk

# Base layout after its own post-route ECO, and the B0 constraints. The slice's B0
# views and GDS come in through SLICE_LEF, SLICE_SLOW_LIB, SLICE_FAST_LIB and SLICE_GDS.
export ECO_FROM ?= $(project_dir)/build/flow_top/results/asap7/kanawha_agg/eco
export ECO_SDC_FILE = $(project_dir)/constraints/kanawha_agg/b0_func.sdc

# Time the ports as sign-off counts them (the top's port budget procedures), and give each
# port that repair leaves meeting logic a buffer of its own
export ECO_PORT_BUDGETS = $(project_dir)/flow/kanawha_agg/output_budgets.tcl
export ECO_PORT_BUFFER_CELL = BUFx4f_ASAP7_75t_L

# Final report on the B0 constraints, which the top's report reads again for its output
# budgets
export TOP_SDC_FILE = $(ECO_SDC_FILE)

# Transition repair, 10% under the 75 ps limit (67.5 ps) for the estimated wires of
# the nets that it changes
export ECO_SLEW_MARGIN = 10

# Rounds of transition repair on OpenROAD's extraction of the routed result, after the
# first route: on run B21 the estimates read no data pin over 75 ps and sign-off read 23,
# since new nets detour in the east strip's mouth (one of 5 um took 76 um of wire); the
# extractions of the rounds read 23, 4, 2 and 0 pins over
export ECO_SLEW_ROUNDS = 4

# Setup repair at the slow corner. The transition repair's buffers on the response
# paths took setup to -136 ps on the ECO's estimates, and resizing 22 cells gave it back.
export ECO_REPAIR_SETUP = 1

# Setup repair keeps 6 ps in hand. On run B22 the final report read the port input
# register g_ingress[2].u_queue.address_error 3.6 ps below the last round's figure, at
# -0.5 ps, behind the hold pads on its address check.
export ECO_SETUP_MARGIN = 6

# Hold repair at the fast corner against 10 ps of uncertainty and the 6 ps by which
# flat timing reads worse than the top alone, with hold buffers at most 2% of the cells
export ECO_HOLD_MARGIN = 6
export ECO_HOLD_BUFFER_PERCENT = 2

# Hold pads where hold repair leaves an end short for want of setup slack, up to six a
# path, on the estimates and again in each extraction round. On run B22 a port input
# register read -5.0 ps with 10 ps of uncertainty on the estimates after hold repair and
# -11.2 ps once extracted, with 22 ps of setup at its own input.
export ECO_HOLD_PAD_ROUNDS = 6

# Pads go where setup has 40 ps to give. On run B22, with 30 ps, the pads for port 2's
# input register g_ingress[2].u_queue.input_valid went on its address check's OR tree,
# where a pad (BUFx2) costs 26 to 34 ps at the slow corner, and took setup at its twin
# register address_error to -1.12 ps.
export ECO_PAD_SETUP = 40

# Where no pin on a short path has 40 ps of setup, an LVT pad (BUFx2) goes where it has
# 30 ps. On the A0 top of run B23 the short paths into g_ingress[1].u_queue.input_valid
# (from req1_data[301] to [304]) and g_ingress[2].u_queue.input_valid (from req2_data[305]
# and [308]) read 4.9 to 6.1 and 2.0 to 2.1 ps of hold with A0's 5 ps, so up to 3.2 ps
# short with B0's 10, and their own branches of the address check have 29 to 38 ps of
# setup at SS
export ECO_PAD_SMALL_CELL = BUFx2_ASAP7_75t_L
export ECO_PAD_SMALL_SETUP = 30

# Route the whole level again from its guides where the routing calls leave markers.
# On run B22 the buffers of the transition repair in the east strip's middle left 215
# to 383 markers there after each call.
export ECO_FULL_ROUTE = 1
