# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
# the M6 straps are the slice's supply pins, which the top joins from M7
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# the M5 pitch is 1.35 um because the rows beside the tile buffer are fed from one side only, over M1 and M2 rails
# that at 2.7 um left clock leaf buffers 3.2 mV down
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# tile buffer
# each tile-buffer macro draws about 12.7 mA, which the sign-off analysis takes from the middle of its M4 rails, so
# the drop is set by the M4 run to the nearest strap and by the M4-M5 vias. The macro is covered with 0.216 um M5
# straps, the width that gets bar vias to M4, alternating VSS and VDD at 0.288 um symmetrically about the centre
# line and 0.2 um clear of either edge. Where two macros stand back to back the pair next to the joint is left out.
define_pdn_grid -name tile_buffer -voltage_domains CORE -macro -cells $::env(TILE_MACRO) -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid tile_buffer -layer M5 -width 0.216 -spacing 0.072 -pitch 0.576 -offset 0.304 \
  -number_of_straps 10 -starts_with GROUND
add_pdn_connect -grid tile_buffer -layers {M4 M5}
add_pdn_connect -grid tile_buffer -layers {M5 M6}

# survivor lists
# their supply rails are on M4, under the M5 straps of the slice grid
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {0.5 0.5 0.5 0.5} -default
add_pdn_connect -grid macros -layers {M4 M5}
