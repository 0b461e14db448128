# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP ARRAY
# One net per bump column, the VDD and VSS columns alternating 25 um apart and each net's
# bumps 50 um apart. The array is symmetric over the die, with a VDD column on its
# vertical centre line.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set bump_pitch 50.0
set bump_interleave 25.0
set vdd_column [expr {$die_width / 2.0}]

# TOP GRID
# Rails under the spine rows, M7 straps upright over the whole die, and an M8 and M9
# mesh whose M9 straps are the block's supply pins. The spine has no M3 to M6 straps, so
# its rails reach M7 through stacked vias. The grid carries the four slices' current to
# their M6 pins, nearly all of the block's power, so the M7 straps repeat every 5.4 um.
define_pdn_grid -name top_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0

# MARGIN STRAPS
# The margin rows lie outside the main straps' pattern. A margin row is 0.972 um long
# with an end cap at each end, and a strap over an end cap gets no vias to the rails, so
# each margin gets a pair of 0.288 um straps, one of each net, between the end caps.
add_pdn_stripe -grid top_grid -layer M7 -width 0.288 -spacing 0.072 -pitch 5.4 \
  -offset 0.306 -number_of_straps 1
add_pdn_stripe -grid top_grid -layer M7 -width 0.288 -spacing 0.072 -pitch 5.4 \
  -offset [expr {$die_width - 0.666}] -number_of_straps 1

# M8 alone carries the current sideways, as far as 32 um from the outer VDD columns to
# the east and west edges. Its straps are the widest that the kit allows (2 um) at the
# spacing that it asks for between them (1 um).
add_pdn_stripe -grid top_grid -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# M9 OVER THE BUMP COLUMNS
# Each net gets an odd number of M9 straps per bump pitch, so every column lands on a
# strap of its own net while the other net's columns fall between its straps.
set m9_pitch [expr {$bump_pitch / 5}]
set vdd_offset [expr {fmod($vdd_column, $m9_pitch)}]
set vss_offset [expr {fmod($vdd_column + $bump_interleave, $m9_pitch)}]
add_pdn_stripe -grid top_grid -layer M9 -nets VDD -width 2.0 -pitch $m9_pitch -offset $vdd_offset
add_pdn_stripe -grid top_grid -layer M9 -nets VSS -width 2.0 -pitch $m9_pitch -offset $vss_offset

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
