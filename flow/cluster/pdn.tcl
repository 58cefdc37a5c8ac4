# slv_cluster power grid

source $::env(CLUSTER_PLAN)
lassign $plan_core core_left core_bottom core_right core_top
lassign $plan_bump_origin bump_x bump_y

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rows and the lower straps, as inside the tile
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0

# Each bump of the checkerboard sits between the VDD and VSS strap of its
# column and row, so both rails have a strap under every pad. Two more pairs
# run between the bumps, 0.8 um apart. M8 and M9 are thin, and the SRAMs at
# the west end draw their current over them from bumps up to 37 um away: one
# 1.6 um pair every 20 um dropped 3.0%, three 1.99%, and three 2.0 um pairs
# leave most of the layer's width to the supply.
set strap 2.0
set half_pitch [expr {$plan_bump_pitch / 2}]
set first_column [expr {$bump_x - $plan_strap_offset - $core_left}]
set first_row [expr {$bump_y - $plan_strap_offset - $core_bottom}]
set first_column [expr {$first_column - $half_pitch * floor($first_column / $half_pitch)}]
set first_row [expr {$first_row - $half_pitch * floor($first_row / $half_pitch)}]
set pairs [list 0.0 [expr {2 * $plan_strap_offset - $strap}] 8.8 0.8 14.4 0.8]
foreach {layer offset} [list M8 $first_row M9 $first_column] {
  foreach {shift spacing} $pairs {
    add_pdn_stripe -grid top -layer $layer -width $strap -spacing $spacing -pitch $half_pitch \
      -offset [expr {fmod($offset + $shift, $half_pitch)}] -starts_with POWER
  }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default V6 and V8 arrays break the cut spacing rules of the kit's deck.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles, joined at their M5 supply pins by the M6 straps above them
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells slv_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M5 M6}

# SRAMs, joined at their M4 supply pins by M5 straps five times as dense as
# the core's. The pins are 0.096 um wide, and at the core's 5.4 um pitch the
# current ran up to 2.7 um along them to the nearest strap.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1 1 1 1}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
