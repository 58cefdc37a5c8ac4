# slv_tile power grid: M1/M2 rails, M3 to M5 straps, block pins on M5

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top reaches the tile from M6 over the M5 straps, so those carry the pins.
define_pdn_grid -name tile -voltage_domains CORE -pins M5

# rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
add_pdn_stripe -grid tile -layer M3 -width 0.162 -spacing 0.198 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid tile -layer M4 -width 0.216 -spacing 0.168 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid tile -layer M5 -width 0.216 -spacing 0.168 -pitch 10.8 -offset 5.4

# vias
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M3}
add_pdn_connect -grid tile -layers {M3 M4}
add_pdn_connect -grid tile -layers {M4 M5}
