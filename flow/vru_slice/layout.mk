include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# clock tree
# the SDC is read again once the tree is built, so that port budgets count from the mean clock arrival
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW)/post_cts.tcl
# 8 ps of the SDC and 20 ps for the wire delay that the list memories' inputs lose with no coupling
export MEMORY_HOLD_CELL = fakeram_256x64
export MEMORY_HOLD_UNCERTAINTY = 28
# room for flat timing of the whole block, where a block's hold reads a few ps worse than alone, and for the 1 to 2 ps
# by which sign-off read the slice's inputs worse than the flow
export HOLD_SLACK_MARGIN = 8
# the design target for skew, which the tree builder would otherwise spend on setup paths, and a spacing rule on every
# level of the tree but the nets at the registers, since the crosstalk bound times the launch clock with the coupling
# doubled and the capture clock without it, and the half of the levels that have a rule by default left about 35 ps
# between the two below the tree's first split
export CTS_ARGS = -max_skew 40 -apply_ndr full

# global routing
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/spacing.tcl
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/post_grt.tcl
export SPACING_ENDS = */D */ENA
# the bound took up to 120 ps from the paths of the read multiplexer, whose wires zigzag over the bitmap
export SPACING_SLACK = 140
export SPACING_LENGTH = 15

# detailed routing
# the routed slice is timed with the crosstalk bound's factors on its coupling and repaired for setup
export POST_DETAIL_ROUTE_TCL = $(SLICE_FLOW)/post_route.tcl
export BOUND_LATE_FACTOR = 2
export BOUND_EARLY_FACTOR = 0
# the margin is for the wires that the router moves behind the repair
export BOUND_SETUP_MARGIN = 10
