foreach lib $::env(SLICE_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SLICE_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
read_spef $::env(SLICE_SPEF)
write_timing_model -library_name vru_slice_$::env(SLICE_VIEW_CORNER) -cell_name vru_slice $::env(SLICE_VIEW_LIB)
if {[info exists ::env(SLICE_VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEW_LEF)
}
