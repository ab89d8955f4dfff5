include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# the SDC is read again once the tree is built, so that port budgets count from the mean clock arrival
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW)/post_cts.tcl
# room for flat timing of the whole block, where a block's hold reads a few ps worse than alone, and for the 1 to 2 ps
# by which sign-off read the slice's inputs worse than the flow
export HOLD_SLACK_MARGIN = 8
# the design target for skew, which the tree builder would otherwise spend on setup paths
export CTS_ARGS = -max_skew 40
