# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, channel straps and the upper mesh
# M8 and M9 carry only power and take the kit's widest strap (2.0 um) at its wide-metal spacing
# every 16 um pad covers two M9 straps of its own rail
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 8.575
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 arrays at the default pitch break the cut spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices
# each slice's supply pins are its M6 straps, joined from M7 straps of the slice's own grid and tied to M8
# no top route crosses a slice on M7, so these straps take most of the layer there
# the macro band along the far edge draws most of a slice's current, and a 1.35 um pitch keeps it near a V6 array
define_pdn_grid -name slice -macro -cells vru_slice -voltage_domains CORE \
  -halo "$::env(VRU_SLICE_HALO) $::env(VRU_SLICE_HALO)"
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.131 -pitch 1.35 -offset 1.08
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid slice -layers {M7 M8}

pdngen
