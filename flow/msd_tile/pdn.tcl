# Tile grid: rails on M1 and M2, straps and pins on M5
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps every 2.976 um, from the south edge to the north edge, so the
# top reaches them from M6 wherever a tile stands
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5 -extend_to_boundary
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
