# fillers, checks and the final views of the ECO's top
source $::env(VRU_LAYOUT_HOOKS)
foreach lib [concat $::env(VRU_LIBS) $::env(VRU_SLICE_LIB)] {
  read_liberty $lib
}
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(VRU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(ECO_OUT)/reports
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

filler_placement $::env(VRU_FILL_CELLS)
global_connect
check_placement
vru_check_routes $reports/final_drc.rpt
write_db $::env(ECO_OUT)/final.odb
write_def $::env(ECO_OUT)/final.def
write_verilog $::env(ECO_OUT)/final.v

extract_parasitics -ext_model_file $rules
write_spef $::env(ECO_OUT)/final.spef
report_check_types -max_slew -max_capacitance -violators > $reports/final_electrical.txt
