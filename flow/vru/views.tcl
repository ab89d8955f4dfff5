foreach lib $::env(VRU_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VRU_VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VRU_SDC)
read_spef $::env(VRU_VIEW_SPEF)
write_timing_model -library_name vru_$::env(VRU_VIEW_CORNER) -cell_name vru $::env(VRU_VIEW_LIB)
if {[info exists ::env(VRU_VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VRU_VIEW_LEF)
}
