export PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_DIR)/flow/config.mk

# CORNERS
# From the clock tree on, repair and reports see the slow and the fast corner. The platform adds the
# pad views to both lists, and config.mk the SRAM views.
export CORNERS = slow fast

# Stage reports come from the hooks, one corner at a time, so the stock metric reports are left out.
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The kit's Liberty limits every cell to a fanout of 8, clock buffers included.
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_prepare.tcl

# The stock repair after the tree is skipped: the hook reads every mode's constraints again with
# the tree in place, so that the port budgets follow the tree, and repairs then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl
export TIMING_MODES = func scan_shift scan_capture bist

# TIMING REPAIR
# Both margins cover the step from estimated to extracted wires. Hold into the SRAMs is the tightest
# (their hold times are 0.9 ns at the slow corner), and the long scan-in wires from the ADC pads
# missed setup by 65 ps at sign-off with no setup margin.
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# GLOBAL ROUTE

export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_report.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# FILL CELLS
# Plain fill only: the kit's decap cells break rule M1.b. The wide fill cells come first, since they
# carry the most Activ and GatPoly (about 37% of their area against 29% and 23% in sg13g2_fill_2),
# which the global density rules need.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ROUTER OPTIONS
include $(PROJECT_DIR)/tools/backend.mk
