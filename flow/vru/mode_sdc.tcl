# the constraints of one mode as a self-contained SDC for chip integration: the project's SDC is read on the routed
# top with its built tree, so each port budget is written against the register clock pin that the sign-off's budget
# reference chose, and no helper script is needed to read it
foreach lib $::env(VRU_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VRU_VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VRU_SDC)
write_sdc -no_timestamp $::env(VRU_MODE_SDC)
