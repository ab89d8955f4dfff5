# rst_n clears the east port registers in the cycle after it is sampled, so it crosses the whole spine
# in one cycle from its west pin; its wire and the buffers behind it stay on M6 and M7
set_net_routing -layers M6-M7 [get_nets rst_n]

# the reset paths stay missed, and repair otherwise gives up on the ends that are within reach
set_opt_config -close_reachable 1
