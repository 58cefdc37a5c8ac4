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

# M8 and M9 carry five VDD and five VSS straps every 40 um, alternating 4 um
# apart, with one of each net either side of every bump's centre. M8 and M9
# are thin, and the SRAMs at the west end draw their current over them from
# bumps up to 37 um away. Each net has one strap set a layer. With several
# sets of a net on a layer that also carries the other net, the layout tool
# kept only the first, which left K3 with one VDD and two VSS straps every
# 20 um in place of three pairs, and it drops a strap that comes within 2 um
# of the other net's, which sets the width.
foreach {layer bump core_edge} [list M8 $bump_y $core_bottom M9 $bump_x $core_left] {
  foreach {net side} {VDD -1 VSS 1} {
    set offset [expr {$bump + $side * $plan_strap_offset - $core_edge}]
    set offset [expr {$offset - $plan_strap_pitch * floor($offset / $plan_strap_pitch)}]
    add_pdn_stripe -grid top -layer $layer -width $plan_strap_width -pitch $plan_strap_pitch -offset $offset \
      -nets $net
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
