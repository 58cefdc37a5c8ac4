# Lane round trip of the routed tile at the slow corner, stage by stage

source [file join [file dirname [info script]] timing_common.tcl]
require_env ROUND_TRIP_REPORT
read_routed_level

# register groups of the three lanes, by instance name
set lane {^g_lane\[\d+\]\.lane\.}
set groups [dict create \
  microword {^operation\[} \
  entries {^regfile\.g_entry\[\d+\]\.(value\[|gate\.)} \
  load_port {^load\.} \
  operands "${lane}p_\[ab\]\\\[" \
  p_stage "${lane}p_" \
  m1_stage "${lane}(m1_|multiplier\\.(m1_multiplicand|digit_))" \
  m2_stage "${lane}(m2_|multiplier\\.stage_row)" \
  a_stage "${lane}(a_|accumulator\\\[)" \
  write_port "${lane}write_(data|address|enable)" \
  a_result "${lane}(accumulator\\\[|write_(data|address|enable))"]

set members [dict map {group pattern} $groups {list}]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  dict for {group pattern} $groups {
    if {[regexp $pattern $name]} {
      dict lappend members $group $cell
    }
  }
}

# stage, registers it starts from, registers it ends in
set stages {
  {R          {microword entries load_port} operands}
  {"R bypass" write_port operands}
  {P          p_stage m1_stage}
  {M1         m1_stage m2_stage}
  {M2         m2_stage a_stage}
  {A          a_stage a_result}
  {W          write_port entries}
}

# A result is bypassed into the operand flops of a dependent read, so the
# loop closes from the operand flops through P, M1, M2, A and the bypass.
set loop {P M1 M2 A "R bypass"}

set period [get_property [get_clocks core_clk] period]
set failures {}
set rows {}
set details {}
set slack_of [dict create]
foreach stage $stages {
  lassign $stage name from_groups to_group
  set from {}
  foreach group $from_groups {
    lappend from {*}[dict get $members $group]
  }
  set to [dict get $members $to_group]
  if {[llength $from] == 0 || [llength $to] == 0} {
    lappend failures "$name: no registers ([llength $from] from, [llength $to] to)"
    continue
  }

  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    lappend failures "$name: no timed path"
    continue
  }
  set path [worst_path $paths]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  dict set slack_of $name $slack
  if {$slack < 0} {
    lappend failures "$name: slack [format %.1f $slack] ps"
  }
  lappend rows [format "%-9s %9.1f  %-46s %s" $name $slack $start $end]
  with_output_to_variable text [list report_checks -from $from -to $to \
    -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1]
  append details "\n$name\n\n" $text
}

# round trip
set cycles 0
set loop_slack {}
foreach name $loop {
  if {[dict exists $slack_of $name]} {
    incr cycles
    lappend loop_slack [dict get $slack_of $name]
  }
}
if {$cycles != [llength $loop]} {
  lappend failures "round trip: [expr {[llength $loop] - $cycles}] loop stages have no paths"
}

set report [open $::env(ROUND_TRIP_REPORT) w]
puts $report "slv_tile lane round trip, slow corner, routed parasitics"
puts $report "netlist $::env(TIMING_NETLISTS)"
puts $report "parasitics $::env(TIMING_SPEF)"
puts $report ""
puts $report [format "%-9s %9s  %-46s %s" stage "slack/ps" startpoint endpoint]
foreach row $rows {
  puts $report $row
}
puts $report ""
if {[llength $loop_slack]} {
  set worst [tcl::mathfunc::min {*}$loop_slack]
  set closing [expr {$period - $worst}]
  puts $report [format "round trip: %d cycles, %.3f ns at %.0f ps (loop %s)" \
    $cycles [expr {$cycles * $period / 1000.0}] $period [join $loop ", "]]
  puts $report [format "worst loop stage leaves %.1f ps, so the loop would close at %.0f ps a cycle (%.3f ns round trip)" \
    $worst $closing [expr {$cycles * $closing / 1000.0}]]
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report $details
close $report

foreach row $rows {
  puts $row
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "ROUND TRIP FAIL"
  exit 1
}
puts [format "round trip: %d cycles, %.3f ns" $cycles [expr {$cycles * $period / 1000.0}]]
puts "ROUND TRIP PASS"
