# commands of the top level's synthesis and layout steps
VRU_SYNTHESIS = gatesyn tools/vru_synth.tcl
VRU_LAYOUT = laypnr -threads $(NUM_CORES) -exit
