# A written hand-off SDC, read back in a fresh session without the sign-off port-budget procedures

source [file join [file dirname [info script]] handoff_common.tcl]
require_env {HANDOFF_SDC HANDOFF_SLACK}
require_files [list $::env(HANDOFF_SDC) $::env(HANDOFF_SLACK)]
set name [file tail $::env(HANDOFF_SDC)]
set failures {}

proc finish {} {
  global failures name
  foreach failure $failures {
    puts "FAIL $failure"
  }
  if {[llength $failures]} {
    puts "HANDOFF SDC FAIL $name"
    exit 1
  }
  puts "HANDOFF SDC PASS $name"
}

# plain SDC commands only
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
set commands {}
set buffer ""
foreach line [split $text "\n"] {
  append buffer $line "\n"
  if {[info complete $buffer]} {
    if {![regexp {^\s*(#|$)} $buffer]} {
      lappend commands [string trim $buffer]
    }
    set buffer ""
  }
}
if {[string trim $buffer] ne ""} {
  lappend failures "unfinished command at the end of the file"
}
foreach pattern {/opt/signoff at_mean_arrival mean_clock_arrival clock_arrival clock_tree_built} {
  if {[string first $pattern $text] >= 0} {
    lappend failures "names $pattern"
  }
}
set unknown {}
set budgets 0
set unreferenced 0
foreach command $commands {
  regexp {^(\S+)} $command -> word
  if {$word ni {current_design create_clock create_generated_clock group_path}
      && ![string match set_* $word]} {
    dict incr unknown $word
  }
  if {$word in {set_input_delay set_output_delay}} {
    incr budgets
    if {[string first " -reference_pin " $command] < 0} {
      incr unreferenced
    }
  }
}
dict for {word count} $unknown {
  lappend failures "$count commands '$word' that write_sdc never writes"
}
# The budgets count from the mean clock arrival, which only a built tree gives.
if {$budgets == 0} {
  lappend failures "no port delays"
} elseif {$unreferenced} {
  lappend failures "$unreferenced of $budgets port delays without a reference pin"
}
if {[llength $failures]} {
  finish
}

# fresh session, constraints before parasitics
read_level_corners
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  lappend failures "read_sdc: $message"
  finish
}
if {[info commands ::at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  lappend failures "reading it defined the sign-off port-budget procedures"
}
read_level_parasitics
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[llength $clocks] == 0} {
  lappend failures "no clock"
}

# Asynchronous inputs are bounded by set_max_delay and carry no input delay.
set async_inputs {}
if {[info exists ::env(HANDOFF_ASYNC_INPUTS)]} {
  set async_inputs $::env(HANDOFF_ASYNC_INPUTS)
}
with_output_to_variable setup_text {check_setup -verbose}
set findings [lmap line [split $setup_text "\n"] {
  set line [string trim $line]
  expr {$line eq "" ? [continue] : $line}
}]
set async_found [llength [lmap line $findings {expr {$line in $async_inputs ? 1 : [continue]}}]]
set notes 0
foreach line $findings {
  puts "check_setup: $line"
  if {$line in $async_inputs} {
    continue
  }

  # A message that the timer logs on its own, with its tag in brackets, is
  # about the libraries or the macros' models, not the constraints, so it is
  # shown and not judged.
  if {[string match {\[*\]*} $line]} {
    incr notes
    continue
  }
  if {[regexp {^(?:Warning: )?There (?:are|is) (\d+) input ports? missing set_input_delay} $line -> count]
      && $count == $async_found} {
    continue
  }
  lappend failures "check_setup: $line"
}

# worst slacks against those of the writing session
set file [open $::env(HANDOFF_SLACK)]
set recorded {}
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line corner check slack
  dict set recorded $corner $check $slack
}
close $file
set rows {}
dict for {corner checks} [worst_slacks] {
  dict for {check path} $checks {
    lassign $path slack start end
    if {![dict exists $recorded $corner $check]} {
      lappend failures "no recorded $check slack at $corner"
      continue
    }
    set before [dict get $recorded $corner $check]
    lappend rows [format "  %-5s %-5s %9.2f %9.2f  %s -> %s" $corner $check $before $slack $start $end]
    if {abs($slack - $before) > 0.01} {
      lappend failures [format "%s %s slack %.2f ps, %.2f ps when written" $corner $check $slack $before]
    }
  }
}

puts "$name: clocks [join $clocks {, }]; $budgets port delays, every one on a reference pin;\
  [llength $findings] check_setup lines, $notes of them the timer's own messages"
puts "  worst slack in ps: corner, check, when written, read back, path"
puts [join $rows "\n"]
finish
