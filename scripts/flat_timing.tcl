# Timing of one mode and one check across the levels, or of the top alone
# with the tile as its timing view

source [file join [file dirname [info script]] timing_common.tcl]
require_env {FLAT_VIEW FLAT_CHECK FLAT_RESULT SIGNOFF_MODE}
set blocks [read_routed_level]

set view $::env(FLAT_VIEW)
set check $::env(FLAT_CHECK)
set mode $::env(SIGNOFF_MODE)
set delay [dict get {setup max hold min} $check]
set failures {}

# every tile copy read with its own parasitics
if {$view eq "flat"} {
  require_env {FLAT_TILES}
  if {[llength $blocks] != $::env(FLAT_TILES)} {
    lappend failures "[llength $blocks] tile instances, $::env(FLAT_TILES) expected"
  }
}

# worst path, then by where it ends
set rows {}
set paths [find_timing_paths -path_delay $delay -group_path_count 1]
if {[llength $paths] == 0} {
  lappend failures "no $check path found"
  set slack NaN
} else {
  set path [worst_path $paths]
  set slack [get_property $path slack]
  lappend rows [format "  %-8s %9.1f  %s -> %s" all $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    lappend failures [format "%s slack %.1f ps" $check $slack]
  }
}

if {$view eq "flat"} {
  set tile_names [lmap block $blocks {get_full_name $block}]
  set top_ends {}
  set tile_ends {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    set slash [string first / $name]
    if {$slash > 0 && [string range $name 0 $slash-1] in $tile_names} {
      lappend tile_ends $cell
    } else {
      lappend top_ends $cell
    }
  }
  foreach {label ends} [list top $top_ends tiles $tile_ends] {
    set paths [find_timing_paths -to $ends -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend failures "no $check path ends in the $label"
      continue
    }
    set path [worst_path $paths]
    lappend rows [format "  %-8s %9.1f  %s -> %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# clocks, at the corner of this check
if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
  lassign [clock_lines $blocks $::env(CLOCK_CORNER)] clock_text clock_failures
  lappend failures {*}$clock_failures
  set report [open $::env(CLOCK_REPORT) w]
  puts $report [join [concat $clock_text [lmap failure $clock_failures {string cat "FAIL " $failure}]] "\n"]
  close $report
}

# summary and the worst path in full
with_output_to_variable path_text [list report_checks -path_delay $delay -format full_clock_expanded -digits 1]
set result [open $::env(FLAT_RESULT) w]
puts $result [format "%s %s %s %s %s" $view $mode $check $slack [expr {[llength $failures] ? "FAIL" : "PASS"}]]
puts $result "[llength $blocks] tile instances, every loaded net annotated"
puts $result "worst $check slack by endpoint (ps):"
foreach row $rows {
  puts $result $row
}
foreach failure $failures {
  puts $result "FAIL $failure"
}
puts $result $path_text
close $result

foreach row $rows {
  puts $row
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "FLAT TIMING FAIL ($view $mode $check)"
  exit 1
}
puts [format "FLAT TIMING PASS (%s %s %s, %.1f ps)" $view $mode $check $slack]
