# libraries and the slice view, read by every step of the top

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(VRU_SLICE_LEF)
foreach lib $::env(VRU_LIBS) {
  read_liberty $lib
}
read_liberty $::env(VRU_SLICE_LIB)
