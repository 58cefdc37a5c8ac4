# Hold slack of the routed top before its ECO, from the estimates and from extraction

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_routed.odb 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

proc endpoint_class {pin} {
  set name [get_full_name $pin]
  set cell [get_full_name [get_cells -of_objects $pin]]
  set port [string match *input* [get_full_name [get_cells -quiet -of_objects \
    [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]]
  if {[string match */SI $name]} {
    return shift_hop
  } elseif {[string match u_trace_* $cell]} {
    return trace
  } elseif {[string match u_event_dist.in_* $cell]} {
    return event_input
  } elseif {[llength [get_cells -quiet $cell -filter "ref_name == fakeram_256x64"]]} {
    return sram
  } elseif {[llength [get_cells -quiet $cell -filter "ref_name == slv_tile"]]} {
    return tile
  }
  return other
}

proc hold_slacks {limit} {
  set slacks {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $limit] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

# placement estimate, as the repair after the clock tree sees it
source $::env(LAYOUT_SETTINGS_TCL)
estimate_parasitics -placement
set placed [hold_slacks 200]

# global-route estimate, as the repair at global routing sees it
global_route -guide_file $::env(RESULTS_DIR)/hold_estimate.guide
estimate_parasitics -global_routing
set routed [hold_slacks 200]

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/hold_estimate.spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/hold_estimate.spef
}
set extracted [hold_slacks 50]

# Endpoints within 50 ps at extraction, each with how much the estimates
# read it better than extraction. An endpoint that an estimate puts beyond
# 200 ps fails the report.
set out [open $::env(HOLD_ESTIMATE_REPORT) w]
puts $out "endpoint\tclass\tplacement\tglobal_route\textracted"
set errors {}
dict for {name slack} $extracted {
  set pin [get_pins -quiet $name]
  set class [expr {$pin eq "" ? "port" : [endpoint_class $pin]}]
  set row [list $name $class]
  foreach estimate [list $placed $routed] kind {placement global_route} {
    if {![dict exists $estimate $name]} {
      error "hold estimate: $name at $slack ps extracted is beyond 200 ps by $kind"
    }
    lappend row [format %.2f [dict get $estimate $name]]
    dict lappend errors "$class $kind" [expr {[dict get $estimate $name] - $slack}]
  }
  lappend row [format %.2f $slack]
  puts $out [join $row "\t"]
}
close $out

puts [format "%-12s %-13s %6s %8s %8s %8s" class estimate count mean max over_5]
foreach key [lsort [dict keys $errors]] {
  set values [dict get $errors $key]
  set sum 0.0
  set over 0
  foreach value $values {
    set sum [expr {$sum + $value}]
    if {$value > 5.0} {
      incr over
    }
  }
  puts [format "%-12s %-13s %6d %8.1f %8.1f %8d" {*}$key [llength $values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values] $over]
}
puts "hold estimate: [dict size $extracted] endpoints within 50 ps at extraction"
