# Hold ECO on the routed top, against extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_routed.odb 5_1_grt.sdc

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set ::spef $::env(RESULTS_DIR)/$name.spef
  write_spef $::spef
  read_parasitics
}

proc read_parasitics {} {
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::spef
  }
}

# The port budgets name the register nearest the mean clock arrival, so the
# constraints are read once the extracted wires are in, as sign-off reads
# them, and the wires again after the constraints' loads.
#
# The margin stands for what the extraction here and at sign-off leave out.
# Both trace buses take a wider one, for crosstalk on their long nets up and
# down the channels, which neither analysis models: a wider hold uncertainty
# at the south stage's clock pins, and a negative minimum output delay on the
# trace outputs. The SRAMs' inputs take a wider one too, at their clock pins.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  read_parasitics

  set hold_uncertainty 8 ;# as in the constraints
  set extra [expr {$::env(ECO_TRACE_HOLD_MARGIN) - $::env(ECO_HOLD_MARGIN)}]
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra}] \
    [get_pins -of_objects [get_cells u_trace_south.*] -filter "name == CLK"]
  set_output_delay {*}$::core_reference -min [expr {-$extra}] [get_ports {tr_out_valid tr_out_data[*]}]

  set extra [expr {$::env(ECO_SRAM_HOLD_MARGIN) - $::env(ECO_HOLD_MARGIN)}]
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra}] \
    [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] -filter "name == clk"]
}

proc report_hold {label} {
  foreach corner [sta::corners] {
    puts "$label: [$corner name] worst hold [format %.1f [worst_slack -min -corner [$corner name]]] ps,\
      setup [format %.1f [worst_slack -max -corner [$corner name]]] ps"
  }
}

extract 5_2_route_routed
read_constraints
report_hold "before"
report_checks -path_delay min -through [get_pins -of_objects [get_cells u_trace_south.*] -filter "name == D"] \
  -format full_clock_expanded -digits 1
set margin $::env(ECO_HOLD_MARGIN)

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# With ECO_KEEP_START set, every start cell is locked before the repairs, so
# that no legalization inside them moves one; the new cells stay free. The
# releases built before ran without it.
if {[info exists ::env(ECO_KEEP_START)] && $::env(ECO_KEEP_START) ne ""} {
  foreach inst [$block getInsts] {
    if {![string match "$::env(ECO_PREFIX)*" [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

# Without the flow's list the repair reaches for the weak delay cells, which
# cannot drive a port's wire up a channel.
set_dont_use $::env(DONT_USE_CELLS)
set ::hold_repair_options {}
if {[info exists ::env(HOLD_REPAIR_TCL)] && $::env(HOLD_REPAIR_TCL) ne ""} {
  source $::env(HOLD_REPAIR_TCL)
}
global_route -start_incremental

# With ECO_SETUP_REPAIR set, the new cells alone are first repaired for slew
# and setup, since they come from synthesis sized for no wire. Every start
# cell is left as it is.
if {[info exists ::env(ECO_SETUP_REPAIR)] && $::env(ECO_SETUP_REPAIR) ne ""} {
  set start_cells [lmap inst [$block getInsts] {
    expr {[string match "$::env(ECO_PREFIX)*" [$inst getName]] ? [continue] : [$inst getName]}
  }]
  set_dont_touch [get_cells $start_cells]
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  unset_dont_touch [get_cells $start_cells]
  report_hold "after the setup repair"
}
repair_timing -hold -hold_margin $margin {*}$::hold_repair_options -verbose

# New cells find sites among the routed ones, which stay where they are. The
# setup repair's resized new cells move and are routed again too. A start
# cell always stays, also one that the hold repair resizes, as in the
# releases built before.
set setup_repaired [expr {[info exists ::env(ECO_SETUP_REPAIR)] && $::env(ECO_SETUP_REPAIR) ne ""}]
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {$setup_repaired && [string match "$::env(ECO_PREFIX)*" $name]
            && [dict get $before $name] ne [[$inst getMaster] getName]} {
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

# the wires of every net that gained or lost a pin are routed again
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
utl::info FLW 150 "hold ECO: [llength $added] cells added, [llength $resized] resized, [dict size $touched] nets routed again"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 151 "hold ECO left nets unrouted"
}

extract 5_2_route
read_constraints
report_hold "after"
set electrical [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
  fanout [sta::max_fanout_violation_count]]
utl::info FLW 152 "after the hold ECO: $electrical violations"
if {[tcl::mathop::+ {*}[dict values $electrical]] > 0} {
  utl::error FLW 153 "the hold ECO left slew, capacitance or fanout violations"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
