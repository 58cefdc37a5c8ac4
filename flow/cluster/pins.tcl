# slv_cluster pin placement

source $::env(CLUSTER_PLAN)
set spine_bottom [lindex $plan_spine 1]
set spine_middle [expr {($spine_bottom + [lindex $plan_spine 3]) / 2.0}]
lassign $plan_west_pins west_low west_high

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc constrain {names edge from to} {
  if {![llength $names]} {
    utl::error FLW 110 "no ports for $edge $from-$to"
  }
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $from $to]
  lappend ::placed_ports {*}$names
}
set ::placed_ports {}

# core clock at the west end of the spine, its west end on the die's edge and
# its centre on the M4 track nearest the spine's middle
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_y [expr {round($spine_middle * $dbu)}]
set best ""
foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY] {
  if {$best eq "" || abs($y - $clock_y) < abs($best - $clock_y)} {
    set best $y
  }
}
place_pin -pin_name clk -layer M4 -location [list 0.15 [expr {double($best) / $dbu}]] -pin_size {0.3 0.024}
lappend ::placed_ports clk

# west edge, between the SRAM corners, scan lowest and events by the spine
constrain [port_names {scan_*}] left [expr {$west_low + 1}] [expr {$west_low + 13}]
constrain [port_names {pclk presetn apb_*}] left [expr {$west_low + 14}] [expr {$spine_middle - 6}]
constrain [port_names {rst_n}] left [expr {$spine_middle - 5}] [expr {$spine_middle - 2}]
constrain [port_names {ev_*}] left [expr {$spine_middle + 2}] [expr {$west_high - 1}]

# probe output at the east end of the spine
constrain [port_names {pr_*}] right [expr {$spine_middle - 8}] [expr {$spine_middle + 8}]

# trace bus at the channel ends, south in and north out
set lower_channels {}
set upper_channels {}
foreach channel $plan_channels {
  if {[lindex $channel 1] < $spine_bottom} {
    lappend lower_channels $channel
  } else {
    lappend upper_channels $channel
  }
}
foreach {edge channels bus} [list bottom $lower_channels tr_in top $upper_channels tr_out] {
  set names [concat [port_names [list ${bus}_data*]] [port_names [list ${bus}_valid]]]
  set share [expr {int(ceil([llength $names] / double([llength $channels])))}]
  foreach channel $channels {
    lassign $channel left bottom right
    constrain [lrange $names 0 [expr {$share - 1}]] $edge [expr {$left + 1.0}] [expr {$right - 1.0}]
    set names [lrange $names $share end]
  }
}

set unplaced [lmap port [get_ports *] {
  expr {[get_full_name $port] in $::placed_ports ? [continue] : [get_full_name $port]}
}]
if {[llength $unplaced]} {
  utl::error FLW 111 "ports without a side: $unplaced"
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.144
