# Placed level against its constraints, macros and supplies

set findings 0
proc finding {text} {
  global findings
  puts "check: $text"
  incr findings
}

define_corners slow fast
foreach lib $::env(CHECK_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(CHECK_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(CHECK_ODB)
source $::env(CHECK_PARASITICS)

# Each query in the SDC must find something, -quiet or not.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query check_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [check_QUERY {*}$args]
    if {[llength $found] == 0} {
      finding "QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename check_$query $query
}

# unconstrained endpoints and unclocked registers, after a first timing pass
estimate_parasitics -placement
report_worst_slack -max
with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -generated_clocks
}
# Asynchronous inputs carry a maximum delay and no input delay.
set async_inputs {}
if {[info exists ::env(CHECK_ASYNC_INPUTS)]} {
  set async_inputs $::env(CHECK_ASYNC_INPUTS)
}
set lines {}
foreach line [split $setup_text "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend lines $line
  }
}
set async_found [llength [lmap line $lines {expr {$line in $async_inputs ? 1 : [continue]}}]]
foreach line $lines {
  if {$line in $async_inputs} {
    continue
  }
  if {[regexp {There are (\d+) input ports missing set_input_delay} $line -> count] && $count == $async_found} {
    continue
  }
  finding "timing setup: $line"
}

set block [ord::get_db_block]
set core [$block getCoreArea]

# macros
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    finding "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    finding "macro [$inst getName] lies outside the core"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set near [$other getBBox]
    if {[$near xMin] < [$box xMax] && [$near xMax] > [$box xMin] && [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]} {
      finding "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        finding "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 10} {
  finding "[expr {$unconnected - 10}] more supply pins are unconnected"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    # Cells are not yet legal after global placement, so only the grid is traced.
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      finding "grid of [$net getName]: $message"
    }
  }
}

# the level's own targets
if {[info exists ::env(CHECK_LEVEL)]} {
  source $::env(CHECK_LEVEL)
}

# figures
set cells 0
set slvt 0
set taps 0
set area 0.0
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($micron * $micron)}]
puts [format "figure: cells %d (SLVT %.1f%%), taps %d, macros %d" $cells [expr {100.0 * $slvt / $cells}] $taps $macros]
puts [format "figure: area %.1f um2 with taps, utilization %.1f%%" $area [expr {100 * $area / $core_area}]]
puts "figure: setup (worst corner)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "figure: hold (worst corner)"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

if {$findings} {
  puts "check: $findings findings"
  exit 1
}
puts "check: clean"
