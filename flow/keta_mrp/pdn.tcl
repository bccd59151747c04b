# Keta-MRP top power grid: cell rails, M7 over the slices, M8 and M9 mesh

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The upper straps run over the slices as well as the strips. Each rail has
# an M9 strap every 20 um, so every other one sits under a bump column (40 um).
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 8.0 -pitch 20 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 4.0 -spacing 6.0 -pitch 20 -offset 3.0

# pdngen's default via arrays break the V6 and V8 cut spacing, so these two
# connections get an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices, joined from the M7 straps to their M6 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells mrp_slice -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
