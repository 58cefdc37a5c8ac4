# Standard cells of the cluster top by region, kind, unit and hold class

foreach name {TOP_ODB TOP_PLAN TOP_CELLS TOP_MACROS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "top_cells: $name is not set"
  }
}
foreach name {TOP_ODB TOP_PLAN} {
  if {![file readable $::env($name)]} {
    error "top_cells: $::env($name) is missing"
  }
}

# Floorplan regions
source $::env(TOP_PLAN)
foreach name {plan_core plan_columns plan_spine plan_west plan_channels} {
  if {![info exists $name] || [llength [set $name]] == 0} {
    error "top_cells: $name is missing from $::env(TOP_PLAN)"
  }
}
foreach box [list $plan_core $plan_spine $plan_west {*}$plan_channels] {
  if {[llength $box] != 4} {
    error "top_cells: $box in $::env(TOP_PLAN) is not a box"
  }
}
set gap [list [lindex $plan_west 2] [lindex $plan_core 1] [lindex $plan_columns 0] [lindex $plan_core 3]]
set regions [list west $plan_west gap $gap spine $plan_spine]
foreach box $plan_channels {
  lappend regions channel $box
}

proc region_of {x y} {
  foreach {name box} $::regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  return other
}

# Names and masters
proc is_register {master} {
  regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]
}

proc is_buffer {master} {
  string match BUF* [$master getName]
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc kind_of {inst} {
  set name [$inst getName]
  if {[string match hold* $name]} {
    return hold
  }
  if {[regexp {^(clkbuf|clkload|sram_clock_buffer)} $name] || [drives_clock $inst]} {
    return clock
  }
  if {[regexp {^(input|output)} $name]} {
    return port
  }
  if {[regexp {^(rebuffer|split|load_slew|wire|max_cap|max_length|remap)} $name]} {
    return repair
  }
  if {[regexp {^scan_(lockup|in_buffer|out_buffer|enable)} $name]} {
    return scan
  }
  if {[is_register [$inst getMaster]]} {
    return register
  }
  return logic
}

# Generate blocks (g_half[N]) are skipped, so both stations count as u_station.
proc name_unit {name fallback} {
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return $fallback
  }
  if {[string match g_* [lindex $parts 0]]} {
    return [lindex $parts 1]
  }
  return [lindex $parts 0]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Fan-out to units
proc reach {net} {
  set id [$net getId]
  if {[info exists ::reach($id)]} {
    return $::reach($id)
  }
  set ::reach($id) {}
  set units {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend units port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      lappend units [name_unit $name $name]
    } elseif {[is_register [$inst getMaster]]} {
      lappend units [name_unit $name $::kind($name)]
    } else {
      foreach out [output_nets $inst] {
        lappend units {*}[reach $out]
      }
    }
  }
  set ::reach($id) [lsort -unique $units]
}

proc unit_label {units} {
  if {[llength $units] == 0} {
    return none
  }
  if {[llength $units] <= 3} {
    return [join $units +]
  }
  return shared
}

# Hold chains
proc chain_ends {net} {
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends output_port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master getName] eq "fakeram_256x64"} {
      lappend ends sram
    } elseif {[$master getName] eq "slv_tile"} {
      lappend ends tile
    } elseif {[is_register $master] && ($pin eq "SI" || [string match scan_lockup_* [$inst getName]])} {
      lappend ends shift_hop
    } elseif {[is_register $master] && $pin eq "D" && [string match u_trace_south.* [$inst getName]]} {
      lappend ends trace_input
    } elseif {[is_register $master] && $pin eq "D" && [string match u_trace_north.* [$inst getName]]} {
      lappend ends trace_stage
    } elseif {[is_buffer $master]} {
      foreach out [output_nets $inst] {
        lappend ends {*}[chain_ends $out]
      }
    } else {
      lappend ends logic
    }
  }
  return $ends
}

proc behind_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match input* [$inst getName]]} {
      return 1
    }
    if {[is_buffer [$inst getMaster]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [behind_port [$input getNet]]
        }
      }
    }
  }
  return 0
}

# A chain that fans out to several kinds of end takes the first in this order.
proc hold_class {inst} {
  set ends {}
  foreach out [output_nets $inst] {
    lappend ends {*}[chain_ends $out]
  }
  foreach class {shift_hop trace_input trace_stage sram tile output_port} {
    if {$class in $ends} {
      return $class
    }
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [behind_port [$input getNet]]} {
      return port_input
    }
  }
  return functional
}

# Layout
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDefUnits])}]

set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    if {![$inst isPlaced]} {
      error "top_cells: [$inst getName] is not placed"
    }
    lappend cells $inst
    set kind([$inst getName]) [kind_of $inst]
  }
}

# Scan enable tree
# The tree was built by the repair, so its cells carry rebuffer and load_slew
# names. They are found from the scan_en port through buffers and inverters.
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
  error "top_cells: no scan_en port"
}
set front [list [$scan_en getNet]]
while {[llength $front]} {
  set net [lindex $front end]
  set front [lrange $front 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![$iterm isInputSignal] || ![info exists kind($name)]
        || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    if {$kind($name) eq "repair"} {
      set kind($name) scan
    }
    lappend front {*}[output_nets $inst]
  }
}

# Cell table
set table [open $::env(TOP_CELLS) w]
puts $table [join {instance master area_um2 x_um y_um region unit kind hold_class} \t]
set outside 0
foreach inst $cells {
  set name [$inst getName]
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  set region [region_of $x $y]
  if {$region eq "other"} {
    incr outside
  }

  set class -
  switch $kind($name) {
    register - port - scan {
      set unit [name_unit $name $kind($name)]
    }
    clock {
      set unit clock
    }
    default {
      set units {}
      foreach out [output_nets $inst] {
        lappend units {*}[reach $out]
      }
      set unit [unit_label [lsort -unique $units]]
      if {$kind($name) eq "hold"} {
        set class [hold_class $inst]
      }
    }
  }
  puts $table [join [list $name [$master getName] [format %.4f $area] [format %.3f $x] [format %.3f $y] \
    $region $unit $kind($name) $class] \t]
}
close $table
if {$outside} {
  puts "top_cells: warning, $outside cells lie outside every region"
}

# Macro boxes
set table [open $::env(TOP_MACROS) w]
puts $table [join {instance master x0 y0 x1 y1} \t]
foreach inst $macros {
  set box [$inst getBBox]
  set corners {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend corners [format %.3f [expr {$value / $micron}]]
  }
  puts $table [join [list [$inst getName] [[$inst getMaster] getName] {*}$corners] \t]
}
close $table
puts "top_cells: [llength $cells] cells, [llength $macros] macros"
