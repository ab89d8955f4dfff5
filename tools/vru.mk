# commands of the top level's synthesis and layout steps
VRU_SYNTHESIS = gatesyn tools/vru_synth.tcl
VRU_LAYOUT = laypnr -threads $(NUM_CORES) -exit

# the layout tool's own settings and commands for the top's clock tree and routing
VRU_CTS_ARGS = -max_skew $(VRU_TREE_SKEW) -max_slew $(VRU_TREE_SLEW)
VRU_LAYOUT_HOOKS = tools/vru_hooks.tcl
VRU_ECO_HOOKS = tools/vru_eco_hooks.tcl
