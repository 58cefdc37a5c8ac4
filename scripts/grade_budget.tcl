# Endpoints of one routed view by class, for the speed grade's budget table

source [file join [file dirname [info script]] timing_common.tcl]

proc fail {args} {
  foreach message $args {
    puts "FAIL $message"
  }
  puts "GRADE BUDGET FAIL"
  exit 1
}

if {[catch {require_env {BUDGET_VIEW BUDGET_CORNER BUDGET_TABLE BUDGET_PATHS SIGNOFF_MODE}} message]} {
  fail $message
}
set view $::env(BUDGET_VIEW)
set corner $::env(BUDGET_CORNER)
set mode $::env(SIGNOFF_MODE)
if {$view ni {tile top flat}} {
  fail "BUDGET_VIEW is tile, top or flat, not $view"
}
if {$corner ni {SS TT FF}} {
  fail "BUDGET_CORNER is SS, TT or FF, not $corner"
}
if {$mode ni {func shift}} {
  fail "SIGNOFF_MODE is func or shift, not $mode"
}
set checks [dict get {SS setup TT {setup hold} FF hold} $corner]

if {[catch {read_routed_level} blocks]} {
  fail $blocks
}
set tile_names [lmap block $blocks {get_full_name $block}]
if {$view eq "flat"} {
  if {![info exists ::env(BUDGET_TILES)]} {
    fail "BUDGET_TILES is not set"
  }
  if {[llength $blocks] != $::env(BUDGET_TILES)} {
    fail "[llength $blocks] tile instances, $::env(BUDGET_TILES) expected"
  }
} elseif {[llength $blocks]} {
  fail "the $view view reads no block parasitics"
}

# The mode's clock must be there, so that a constraint file of the other
# mode is caught.
set mode_clock [dict get {func core_clk shift shift_clk} $mode]
if {[get_clocks -quiet $mode_clock] eq ""} {
  fail "no clock $mode_clock in $::env(TIMING_SDC) for mode $mode"
}

# ---------------------------------------------------------------------------
# where a pin is

# register groups of the tile, by instance name
set tile_groups {
  reset          {^reset_n\$}
  microword      {^(operation\[|host\$|step\$|run\$|substep\[)}
  event_input    {^event_(valid|data)[\[$]}
  load_input     {^(load_(valid|tile|kind|address|data)|tile_id)[\[$]}
  p_stage        {^g_lane\[\d+\]\.lane\.p_}
  m1_stage       {^g_lane\[\d+\]\.lane\.(m1_|multiplier\.(m1_multiplicand|digit_))}
  m2_stage       {^g_lane\[\d+\]\.lane\.(m2_|multiplier\.stage_row)}
  a_stage        {^g_lane\[\d+\]\.lane\.a_}
  accumulator    {^g_lane\[\d+\]\.lane\.accumulator\[}
  write_port     {^g_lane\[\d+\]\.lane\.write_(data|address|enable)[\[$]}
  entries        {^regfile\.g_entry\[\d+\]\.(value\[|gate\.)}
  regfile_status {^regfile\.(written|collision)[\[$]}
  load_port      {^load\.}
  tables         {^tables\.}
  averager       {^averager\.}
  monitors       {^g_monitor\[\d+\]\.monitor\.}
  zcd            {^zcd\.}
  probe          {^probe\.}
  boundary       {^(armed|boundary_delay|finished_substep)[\[$]}
}

# Registers that no lane stage owns are named by their group.
set tile_other_classes {
  regfile_status "tile regfile status"
  tables         "tile PWL tables"
  averager       "tile averager"
  monitors       "tile entry monitors"
  zcd            "tile zero-crossing detector"
  probe          "tile probe port"
  boundary       "tile sub-step boundary"
}

# units of the top, by the first part of the instance name
set top_modules {
  {^u_sequencer\.}                     "top sequencer"
  {^u_core_regs\.}                     "top core registers"
  {^u_event_dist\.}                    "top event distribution"
  {^u_table_loader\.}                  "top table loader"
  {^u_apb_bank\.}                      "top APB bank"
  {^u_probe_merge\.}                   "top probe merge"
  {^u_probe_fifo\.}                    "top probe FIFO"
  {^u_readback_merge\.}                "top read-back merge"
  {^u_trace_(south|north)\.}           "top trace stages"
  {^(u_station_west|g_half\[\d+\]\.u_station)\.} "top spine stations"
  {^u_(core|apb)_reset(_[a-z]+)?\.}    "top reset synchronizers"
}
set station_pattern {^(u_station_west|g_half\[\d+\]\.u_station)\.}
set reset_sync_pattern {^u_(core|apb)_reset(_[a-z]+)?\.}
set lockup_pattern {^scan_lockup_}

array set group_of {}
proc tile_group {name} {
  if {[info exists ::group_of($name)]} {
    return $::group_of($name)
  }
  set found ""
  foreach {group pattern} $::tile_groups {
    if {[regexp $pattern $name]} {
      set found $group
      break
    }
  }
  set ::group_of($name) $found
  return $found
}

# A pin as {kind name pin tile}: kind is port, sram, tile or cell; name is
# the port or instance, relative to the tile copy for kind tile in the flat
# view, or empty for a tile's own pin in the top view.
proc pin_site {pin} {
  set full [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return [list port $full "" ""]
  }
  set instance [get_property $pin instance]
  set name [get_full_name $instance]
  set pin_name [string range $full [string length $name]+1 end]
  set reference [get_property $instance ref_name]
  if {[string match fakeram* $reference]} {
    return [list sram $name $pin_name ""]
  }
  if {$reference eq "slv_tile"} {
    return [list tile "" $pin_name $name]
  }
  set slash [string first / $name]
  if {$slash > 0} {
    set tile [string range $name 0 $slash-1]
    if {$tile in $::tile_names} {
      return [list tile [string range $name $slash+1 end] $pin_name $tile]
    }
  }
  return [list cell $name $pin_name ""]
}

# ---------------------------------------------------------------------------
# classes

# Inside a tile, by the lane stage a path belongs to. Its ports count only in
# the tile's own view.
proc tile_class {start end end_pin} {
  lassign $start start_kind start_name
  lassign $end end_kind end_name
  if {$end_kind eq "port"} {
    return "tile outputs"
  }
  if {$start_kind eq "port"} {
    if {[string match ld_* $start_name]} {
      return "load port"
    }
    return "tile inputs"
  }
  if {$end_pin eq "SI"} {
    return "scan chain"
  }
  set from [tile_group $start_name]
  set to [tile_group $end_name]
  if {$from eq "reset"} {
    return "tile reset"
  }
  if {$to eq "p_stage"} {
    if {$from in {microword entries load_port}} {
      return R
    }
    if {$from eq "write_port"} {
      return "R bypass"
    }
    return ""
  }
  switch -- $to {
    m1_stage {return P}
    m2_stage {return M1}
    a_stage {return M2}
  }
  if {$to in {accumulator write_port} && $from in {a_stage accumulator}} {
    return A
  }
  if {$to eq "entries" && $from eq "write_port"} {
    return W
  }
  if {$to in {load_port load_input}} {
    return "load port"
  }

  # host writes, which the load port puts into the write port of lane 0
  if {$to in {accumulator write_port} && $from in {load_port load_input}} {
    return "load port"
  }
  if {[dict exists $::tile_other_classes $to]} {
    return [dict get $::tile_other_classes $to]
  }
  return ""
}

proc top_module {name} {
  foreach {pattern label} $::top_modules {
    if {[regexp $pattern $name]} {
      return $label
    }
  }
  return ""
}

# Across the top, with each tile as its timing view or flat. Inputs come
# first, so a port or an exception names the class before the registers do.
proc top_class {path_end start end} {
  lassign $start start_kind start_name start_pin start_tile
  lassign $end end_kind end_name end_pin end_tile
  if {$start_kind eq "port" && $start_name in {rst_n presetn}} {
    return "reset (max delay)"
  }
  if {[$path_end is_path_delay]} {
    return "APB crossing (max delay)"
  }
  if {$start_kind eq "sram" || $end_kind eq "sram"} {
    return SRAM
  }
  foreach site [list $start $end] {
    lassign $site kind name
    if {$kind ne "port"} {
      continue
    }
    foreach {pattern label} {
      ev_* "event port" pr_* "probe port" tr_in_* "trace in" tr_out_* "trace out"
      apb_* "APB ports" scan_* "scan ports"
    } {
      if {[string match $pattern $name]} {
        return $label
      }
    }
    return ""
  }
  # The top's chains run through every tile, with a lockup latch between
  # each tile's scan_out and the next one's scan_in.
  if {$end_pin eq "SI" || [regexp $::lockup_pattern $end_name] || [regexp $::lockup_pattern $start_name]
      || ($end_kind eq "tile" && $end_name eq "" && [string match scan_in* $end_pin])
      || ($start_kind eq "tile" && $start_name eq "" && [string match scan_out* $start_pin])} {
    return "scan chain"
  }
  if {$start_kind eq "cell" && [regexp $::reset_sync_pattern $start_name]} {
    return "top reset tree"
  }

  # The tiles' operation inputs are pins in the top view and the microword
  # registers behind them in the flat one.
  if {$start_kind eq "cell" && [regexp $::station_pattern $start_name]} {
    if {$end_kind eq "cell" && [regexp $::station_pattern $end_name]} {
      return "spine broadcast"
    }
    if {$end_kind eq "tile" && (($end_name eq "" && [string match op_* $end_pin])
        || ($end_name ne "" && [tile_group $end_name] eq "microword"))} {
      return "spine broadcast"
    }
  }
  if {$end_kind eq "tile" && $start_kind ne "tile"} {
    return "top to tile"
  }
  if {$start_kind eq "tile" && $end_kind ne "tile"} {
    return "tile to top"
  }
  if {$start_kind eq "tile"} {
    if {$start_tile ne $end_tile || $start_name eq "" || $end_name eq ""} {
      return ""
    }
    return [tile_class [list cell $start_name] [list cell $end_name] $end_pin]
  }
  return [top_module $end_name]
}

# every class of the view, in the order of the table
set tile_stage_classes {R "R bypass" P M1 M2 A W "load port" "tile reset"}
set top_classes {"event port" "probe port" "trace in" "trace out" "APB ports" "scan ports" "spine broadcast"
  SRAM "top to tile" "tile to top" "reset (max delay)" "APB crossing (max delay)" "top reset tree"}
# Reset synchronizers are reached only from the reset ports and from each
# other, which the reset classes take, so an endpoint there fails the run.
set top_unit_classes [lsearch -all -inline -not -exact [lsort -unique [dict values $top_modules]] \
  "top reset synchronizers"]
switch $view {
  tile {
    set classes [concat $tile_stage_classes {"scan chain" "tile inputs" "tile outputs"} [dict values $tile_other_classes]]
  }
  top {
    set classes [concat $top_classes {"scan chain"} $top_unit_classes]
  }
  flat {
    set classes [concat $top_classes $tile_stage_classes {"scan chain"} [dict values $tile_other_classes] \
      $top_unit_classes]
  }
}

proc class_of {path_end} {
  set start [pin_site [get_property $path_end startpoint]]
  set end [pin_site [get_property $path_end endpoint]]
  if {$::view eq "tile"} {
    return [tile_class $start $end [lindex $end 2]]
  }
  return [top_class $path_end $start $end]
}

# ---------------------------------------------------------------------------
# worst path of a class, cell by cell

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc cell_flavour {reference} {
  set vt -
  set drive -
  regexp {_ASAP7_75t_(R|L|SL)$} $reference -> vt
  regexp {x(p?\d+f?)_ASAP7_75t_} $reference -> drive
  if {$drive ne "-"} {
    set drive x$drive
  }
  return [list $vt $drive]
}

# Clock arrival at the pin that launched a path, on the edge that its tag
# names, late for setup and early for hold
proc launch_latency {path_end side} {
  set start [get_property $path_end startpoint]
  if {[get_property $start is_port]} {
    return ""
  }
  set edge rise
  if {[regexp {\s\S+\s([v^])\s} [[$path_end path] tag] -> mark] && $mark eq "v"} {
    set edge fall
  }
  foreach pin [get_pins -of_objects [get_property $start instance] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      set arrival [get_property $pin arrival_${side}_$edge]
      if {$arrival ne ""} {
        return $arrival
      }
    }
  }
  return ""
}

proc path_lines {path_end check} {
  set side [dict get {setup max hold min} $check]
  set launch [launch_latency $path_end $side]
  set capture [ps [$path_end target_clk_delay]]
  set crpr [ps [$path_end crpr]]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set clock_names [format "%s -> %s" \
    [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]]
  set lines {}
  lappend lines "  start   [get_full_name [get_property $path_end startpoint]]"
  lappend lines "  end     [get_full_name [get_property $path_end endpoint]]"
  if {$launch eq ""} {
    lappend lines [format "  clocks  %s, launch from a port, capture latency %.2f ps, CRPR %.2f ps" \
      $clock_names $capture $crpr]
  } else {
    lappend lines [format "  clocks  %s, launch latency %.2f ps, capture latency %.2f ps, skew %+.2f ps, CRPR %.2f ps" \
      $clock_names $launch $capture [expr {$launch - $capture}] $crpr]
  }
  lappend lines [format "  %-56s %-22s %-3s %-6s %9s %9s" instance cell vt drive "cell ps" "wire ps"]

  # cells in path order, each with its delay and the wire into it
  set rows {}
  set last_name ""
  set last_arrival ""
  foreach point [get_property $path_end points] {
    # The points' pin property fails inside a block read flat, so the
    # path's own methods are used.
    set pin [$point pin]
    set arrival [ps [$point arrival]]
    if {[get_property $pin is_port]} {
      set name "port [get_full_name $pin]"
      set row [list $name - - - - -]
    } else {
      set instance [get_property $pin instance]
      set name [get_full_name $instance]
      if {$name eq $last_name} {
        set delay [lindex $rows end 4]
        lset rows end 4 [expr {($delay eq "-" ? 0 : $delay) + $arrival - $last_arrival}]
        set last_arrival $arrival
        continue
      }
      set reference [get_property $instance ref_name]
      set row [concat [list $name $reference] [cell_flavour $reference] [list - -]]

      # A path that starts at a register or macro output begins with its clock to output delay.
      if {$last_arrival eq "" && [get_property $pin direction] eq "output" && $launch ne ""} {
        lset row 4 [expr {$arrival - $launch}]
      }
    }
    if {$last_arrival ne ""} {
      lset row 5 [expr {$arrival - $last_arrival}]
    }
    lappend rows $row
    set last_name $name
    set last_arrival $arrival
  }
  foreach row $rows {
    lassign $row name reference vt drive delay wire
    if {$delay ne "-"} {
      set delay [format %.2f $delay]
    }
    if {$wire ne "-"} {
      set wire [format %.2f $wire]
    }
    lappend lines [format "  %-56s %-22s %-3s %-6s %9s %9s" $name $reference $vt $drive $delay $wire]
  }
  lappend lines [format "  arrival %.2f ps, required %.2f ps, slack %.2f ps" [get_property $path_end arrival] \
    [get_property $path_end required] [get_property $path_end slack]]
  return $lines
}

# ---------------------------------------------------------------------------
# every endpoint, by the worst path into it

set rows {}
set listing_all {}
set details {}
set failures {}
set summary {}
set all_endpoints [sta::endpoints]
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set worst_of [dict create]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $worst_of $endpoint] || $slack < [lindex [dict get $worst_of $endpoint] 0]} {
      dict set worst_of $endpoint [list $slack $path_end]
    }
  }
  if {[dict size $worst_of] == 0} {
    lappend failures "$check: no timed endpoint"
    continue
  }

  set table [dict create]
  foreach class $classes {
    dict set table $class [dict create count 0 failing 0 tns 0.0 worst "" path ""]
  }
  set unclassified {}
  set listing {}
  dict for {endpoint entry} $worst_of {
    lassign $entry slack path_end
    set class [class_of $path_end]
    lappend listing [list $check $class [format %.2f $slack] [get_full_name [get_property $path_end startpoint]] $endpoint]
    if {$class eq "" || ![dict exists $table $class]} {
      lappend unclassified [format "%s -> %s (%s)" [get_full_name [get_property $path_end startpoint]] $endpoint \
        [expr {$class eq "" ? "no class" : "class $class not in the $view view"}]]
      continue
    }
    dict with table $class {
      incr count
      if {$slack < 0} {
        incr failing
        set tns [expr {$tns + $slack}]
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set path $path_end
      }
    }
  }
  lappend listing_all {*}$listing
  foreach line $unclassified {
    puts "unclassified $check endpoint: $line"
  }
  if {[llength $unclassified]} {
    lappend failures "$check: [llength $unclassified] endpoints in no class"
  }

  # The classes must add up to the timer's own totals.
  set total_count 0
  set total_failing 0
  set total_tns 0.0
  dict for {class entry} $table {
    incr total_count [dict get $entry count]
    incr total_failing [dict get $entry failing]
    set total_tns [expr {$total_tns + [dict get $entry tns]}]
  }
  set timer_failing [sta::endpoint_violation_count $side]
  set timer_tns [ps [sta::total_negative_slack_cmd $side]]
  set timer_worst [ps [sta::worst_slack_cmd $side]]
  set table_worst [tcl::mathfunc::min {*}[lmap entry [dict values $worst_of] {lindex $entry 0}]]
  if {$total_count + [llength $unclassified] != [dict size $worst_of]} {
    lappend failures "$check: $total_count endpoints classified of [dict size $worst_of]"
  }
  if {[llength $unclassified] == 0 && $total_failing != $timer_failing} {
    lappend failures "$check: $total_failing failing endpoints in the classes, $timer_failing by the timer"
  }
  # The timer's own total strays from the sum of the endpoints by some parts
  # in a million (0.04 ps in 14.9 ns on the tile), so the table keeps the sum.
  if {[llength $unclassified] == 0 && abs($total_tns - $timer_tns) > max(0.01, 1e-5 * abs($timer_tns))} {
    lappend failures [format "%s: total negative slack %.2f ps in the classes, %.2f ps by the timer" $check \
      $total_tns $timer_tns]
  }
  if {abs($table_worst - $timer_worst) > 0.001} {
    lappend failures [format "%s: worst slack %.3f ps of the endpoints, %.3f ps by the timer" $check $table_worst $timer_worst]
  }

  # Endpoints without a timed path are kept apart, by where they are.
  set unconstrained [dict create]
  set unloaded [dict create]
  foreach pin $all_endpoints {
    set endpoint [get_full_name $pin]
    if {[dict exists $worst_of $endpoint]} {
      continue
    }
    lassign [pin_site $pin] kind name pin_name tile
    if {$kind ne "port" && [get_property $pin direction] eq "output"} {
      dict incr unloaded [expr {$kind eq "tile" ? "tile" : $view eq "tile" ? "tile" : "top"}]
      continue
    }
    switch $kind {
      port {set label "port [regsub {\[\d+\]$} $name {}]"}
      sram {set label "SRAM $pin_name"}
      tile {
        if {$name eq ""} {
          set label "tile pin [regsub {\[\d+\]$} $pin_name {}]"
        } else {
          set label "tile [tile_group $name] $pin_name"
        }
      }
      default {
        if {$view eq "tile"} {
          set label "tile [tile_group $name] $pin_name"
        } elseif {[regexp $lockup_pattern $name]} {
          set label "scan lockup $pin_name"
        } else {
          set label "[top_module $name] $pin_name"
        }
      }
    }
    dict lappend unconstrained $label $endpoint
  }
  set unconstrained_count [tcl::mathop::+ 0 {*}[lmap names [dict values $unconstrained] {llength $names}]]
  lappend summary [format "%s %s %s %s: %d endpoints timed, %d failing, worst %.2f ps, total %.2f ps, %d unconstrained" \
    $view $mode $corner $check [dict size $worst_of] $total_failing $table_worst $total_tns $unconstrained_count]
  dict for {level outputs} $unloaded {
    lappend summary [format "  %d outputs without a load in the %s, no check" $outputs $level]
  }
  dict for {label names} $unconstrained {
    lappend summary [format "  unconstrained %-40s %6d  %s" $label [llength $names] [lindex $names 0]]
  }

  # table rows, and the worst path of every failing class
  foreach class $classes {
    dict with table $class {
      if {$worst eq ""} {
        lappend rows [list $view $mode $corner $check $class - 0 0.00 0 -]
        continue
      }
      set route "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
      lappend rows [list $view $mode $corner $check $class [format %.2f $worst] $failing [format %.2f $tns] $count $route]
      if {$worst < 0} {
        lappend details [format "%s %s %s %s, %s: worst %.2f ps, %d of %d endpoints failing, total %.2f ps" \
          $view $mode $corner $check $class $worst $failing $count $tns]
        lappend details {*}[path_lines $path $check] ""
      }
    }
  }
}

if {[llength $rows] == 0} {
  lappend failures "empty class table"
}
if {[llength $failures]} {
  fail {*}$failures
}

set file [open $::env(BUDGET_TABLE) w]
puts $file [join {view mode corner check class worst_ps failing tns_ps endpoints worst_path} "\t"]
foreach row $rows {
  puts $file [join $row "\t"]
}
close $file

# every endpoint with its class, for checking the classes by hand
if {[info exists ::env(BUDGET_ENDPOINTS)] && $::env(BUDGET_ENDPOINTS) ne ""} {
  set file [open $::env(BUDGET_ENDPOINTS) w]
  puts $file [join {check class slack_ps startpoint endpoint} "\t"]
  foreach line $listing_all {
    puts $file [join $line "\t"]
  }
  close $file
}

set file [open $::env(BUDGET_PATHS) w]
puts $file [join $summary "\n"]
puts $file ""
puts $file [join $details "\n"]
close $file

puts [join $summary "\n"]
foreach row $rows {
  lassign $row - - - row_check row_class row_worst row_failing row_tns row_count
  if {$row_count > 0} {
    puts [format "%-6s %-28s %9s %6d %11s %7d" $row_check $row_class $row_worst $row_failing $row_tns $row_count]
  }
}
puts "GRADE BUDGET DONE ($view $mode $corner)"
