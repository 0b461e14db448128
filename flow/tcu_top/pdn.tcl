# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails under the spine rows, M7 straps upright over the whole die, and an M8 and M9
# mesh whose M9 straps are the block's supply pins. The spine has no M3 to M6 straps, so
# its rails reach M7 through stacked vias. The grid carries the four slices' current to
# their M6 pins, nearly all of the block's power, so the M7 straps repeat every 5.4 um
# and the M8 and M9 straps are the widest that the kit allows (2 um), every 10.8 um.
# With half as many M7 straps and 1.6 um straps every 21.6 um the drop was nearly three
# times larger.
define_pdn_grid -name top_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0

# The margin rows lie outside the main straps' pattern, so each margin gets a narrow
# strap of each net over its rows.
foreach {net offset} {VDD 0.2 VSS 0.8 VDD 263.3 VSS 263.9} {
  add_pdn_stripe -grid top_grid -layer M7 -nets $net -width 0.288 -pitch 10.8 -offset $offset -number_of_straps 1
}
add_pdn_stripe -grid top_grid -layer M8 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top_grid -layer M9 -width 2.0 -spacing 1.6 -pitch 10.8 -offset 4.0

# The deck wants 45 nm between V6 cuts and pdngen packs them at 34 nm, so the M6 to M7
# cuts get a pitch of their own. The M8 to M9 pitch keeps the GDS wires check clean.
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Each slice is fed on its M6 supply straps from the M7 straps that cross it.
define_pdn_grid -name slice_grid -voltage_domains CORE -macro -cells tcu_slice \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slice_grid -layers {M6 M7} -cut_pitch 0.078
