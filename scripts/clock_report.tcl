# Clock insertion delay and skew of a routed level at one corner, with the
# tile-to-top balance where the tiles are read flat

source [file join [file dirname [info script]] timing_common.tcl]
require_env {CLOCK_REPORT CLOCK_CORNER}
set blocks [read_routed_level]

lassign [clock_lines $blocks $::env(CLOCK_CORNER)] lines failures

foreach failure $failures {
  lappend lines "FAIL $failure"
}
set report [open $::env(CLOCK_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

if {[llength $failures]} {
  puts "CLOCK REPORT FAIL"
  exit 1
}
puts "CLOCK REPORT PASS"
