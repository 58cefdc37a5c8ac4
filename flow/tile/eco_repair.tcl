# Timing repair of a functional ECO on the routed tile, against extracted
# parasitics. The new cones come straight from synthesis, sized for no wire,
# so their cells are sized and buffered for setup first. Every start cell is
# left as it is, and the hold repair then works on the result.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_routed.odb 5_1_grt.sdc

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set ::spef $::env(RESULTS_DIR)/$name.spef
  write_spef $::spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::spef
  }
}

# The port budgets name the register nearest the mean clock arrival, so the
# constraints are read with the tree in place and the extracted wires in.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::spef
  }
}

proc report_slack {label} {
  foreach corner [sta::corners] {
    puts "$label: [$corner name] worst hold [format %.1f [worst_slack -min -corner [$corner name]]] ps,\
      setup [format %.1f [worst_slack -max -corner [$corner name]]] ps"
  }
}

extract 5_2_route_routed
read_constraints
report_slack "before"

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

set_dont_use $::env(DONT_USE_CELLS)
set ::hold_repair_options {}
if {[info exists ::env(HOLD_REPAIR_TCL)] && $::env(HOLD_REPAIR_TCL) ne ""} {
  source $::env(HOLD_REPAIR_TCL)
}
set start_cells {}
foreach inst [$block getInsts] {
  if {![string match "$::env(ECO_PREFIX)*" [$inst getName]]} {
    lappend start_cells [$inst getName]
  }
}
set_dont_touch [get_cells $start_cells]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
report_slack "after the setup repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::hold_repair_options -verbose
unset_dont_touch [get_cells $start_cells]

# New and resized cells find sites among the routed ones, which stay where
# they are.
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

set touched {}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental
utl::info FLW 180 "tile timing ECO: [llength $added] cells added, [llength $resized] resized,\
  [dict size $touched] nets routed again"

if {[dict size $touched] > 0} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  if {![design_is_routed]} {
    utl::error FLW 181 "tile timing ECO left nets unrouted"
  }
}

extract 5_2_route
read_constraints
report_slack "after"
set electrical [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
  fanout [sta::max_fanout_violation_count]]
utl::info FLW 182 "after the tile timing ECO: $electrical violations"
if {[tcl::mathop::+ {*}[dict values $electrical]] > 0} {
  utl::error FLW 183 "the tile timing ECO left slew, capacitance or fanout violations"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
