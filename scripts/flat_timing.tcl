# Timing of one mode and one check across the levels, or of the top alone
# with the tile as its timing view

source [file join [file dirname [info script]] timing_common.tcl]
require_env {FLAT_VIEW FLAT_CHECK FLAT_RESULT SIGNOFF_MODE}
set view $::env(FLAT_VIEW)
set check $::env(FLAT_CHECK)
set mode $::env(SIGNOFF_MODE)
set delay [dict get {setup max hold min} $check]

# The sign-off library takes the port budgets from the register nearest the
# mean clock arrival. Flat, the tiles' registers would join that mean, which
# sign-off never sees with the tiles as macros. The constraints are read with
# every at_mean_arrival call sent to port_reference, which keeps the rule but
# ranks the top's own registers only.
set ::references {}
set ::reference_failures {}

proc port_reference {clock} {
  if {[info commands ::clock_arrival::sinks] eq ""} {
    error "timing: the sign-off library gives no register arrivals in this timer"
  }
  set name [get_name [get_clocks $clock]]
  set sinks [::clock_arrival::sinks $name]
  if {![dict size $sinks]} {
    lappend ::reference_failures "$name reaches no register with a propagated arrival"
    return [list -clock $name]
  }

  # the top's registers, those outside every tile copy
  set tiles {}
  if {$::env(FLAT_VIEW) eq "flat"} {
    set tiles [lmap block [get_cells -hierarchical -filter "ref_name == $::env(TIMING_BLOCK)" *] {get_full_name $block}]
  }
  set top {}
  dict for {corner pins} $sinks {
    dict set top $corner {}
    dict for {pin time} $pins {
      if {[tile_of [get_full_name $pin] $tiles] eq ""} {
        dict set top $corner $pin $time
      }
    }
    if {![dict size [dict get $top $corner]]} {
      lappend ::reference_failures "$name reaches no top register at $corner"
      return [list -clock $name]
    }
  }

  # The top view keeps the library's own choice.
  if {$::env(FLAT_VIEW) eq "flat"} {
    set words [list -clock $name -reference_pin [nearest_to_mean $top]]
  } else {
    set words [at_mean_arrival $name]
  }
  dict set ::references $name [list [get_full_name [lindex $words 3]] $top $sinks]
  return $words
}

# The register whose arrival is nearest the mean at every corner, ties to the
# first name
proc nearest_to_mean {sinks} {
  set gaps {}
  dict for {corner pins} $sinks {
    set mean [mean_of [dict values $pins]]
    dict for {pin time} $pins {
      dict lappend gaps $pin [expr {abs($time - $mean)}]
    }
  }
  set ranked [lmap {pin values} $gaps {list [tcl::mathfunc::max {*}$values] [get_full_name $pin] $pin}]
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc tile_of {name tiles} {
  foreach tile $tiles {
    if {[string first $tile/ $name] == 0} {
      return $tile
    }
  }
  return ""
}

set sdc_file [open $::env(TIMING_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if {[regsub -all {\mat_mean_arrival\M} $sdc_text port_reference sdc_text] == 0} {
  error "timing: $::env(TIMING_SDC) takes no port budget from the mean clock arrival"
}
set ::env(TIMING_SDC) [file rootname $::env(FLAT_RESULT)].sdc
set sdc_file [open $::env(TIMING_SDC) w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file

set blocks [read_routed_level]
set failures $::reference_failures
set tile_names [lmap block $blocks {get_full_name $block}]

# every budget's reference as the timer holds it, chosen here and outside the tiles
set written [file rootname $::env(FLAT_RESULT)]_written.sdc
write_sdc $written
set sdc_file [open $written]
set budgets 0
foreach line [split [read $sdc_file] "\n"] {
  if {![regexp {^set_(?:input|output)_delay .*-clock \[get_clocks (?:\{([^\}]+)\}|([^\]\s]+))\].*-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\]\s]+))\]} \
          $line -> clock bare_clock pin bare_pin]} {
    continue
  }
  append clock $bare_clock
  append pin $bare_pin
  incr budgets
  set tile [tile_of $pin $tile_names]
  if {$tile ne ""} {
    lappend failures "$clock port budget against $pin, a register of $tile"
  } elseif {![dict exists $::references $clock] || [lindex [dict get $::references $clock] 0] ne $pin} {
    lappend failures "$clock port budget against $pin, not the reference chosen"
  }
}
close $sdc_file
if {$budgets == 0} {
  lappend failures "no port budget has a reference register"
}
set failures [lsort -unique $failures]

# reference of each clock against the mean of the top's and of all registers
set reference_rows {}
dict for {clock found} $::references {
  lassign $found pin top all
  lappend reference_rows [format "  %-12s %s" $clock $pin]
  foreach {label sinks} [list top $top all $all] {
    set row [format "    %-3s registers" $label]
    dict for {corner pins} $sinks {
      set times [dict values $pins]
      set mine [lsearch -inline -all -exact -index 0 [lmap {key time} $pins {list [get_full_name $key] $time}] $pin]
      if {[llength $mine] != 1} {
        lappend failures "$clock reference $pin has no arrival at $corner"
        continue
      }
      set arrival [lindex $mine 0 1]
      append row [format "  %s %6d sinks  arrival %.1f  mean %.1f  offset %+.1f" $corner [llength $times] \
        $arrival [mean_of $times] [expr {$arrival - [mean_of $times]}]]
    }
    lappend reference_rows $row
  }
  if {$view eq "flat"} {
    lappend reference_rows "    nearest the mean of all registers: [get_full_name [nearest_to_mean $all]]"
  }
}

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
puts $result "port budget references, arrival less the mean of the registers (ps):"
foreach row $reference_rows {
  puts $result $row
}
foreach failure $failures {
  puts $result "FAIL $failure"
}
puts $result $path_text
close $result

foreach row [concat $rows $reference_rows] {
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
