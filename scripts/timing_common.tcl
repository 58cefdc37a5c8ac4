# Reading a routed level into the timer, shared by the project's timing reports

proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "timing: $name is not set"
    }
  }
}

proc require_files {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      error "timing: $path is missing"
    }
  }
}

# The top's parasitics come first. Read after a block's, they would take
# back the block's side of every net that crosses its edge.
proc read_parasitics {blocks} {
  read_spef $::env(TIMING_SPEF)
  foreach block $blocks {
    read_spef -path [get_full_name $block] $::env(TIMING_BLOCK_SPEF)
  }
}

# Libraries, netlists and parasitics of one corner, then the constraints.
# TIMING_BLOCK_SPEF is read once for each instance of TIMING_BLOCK, so the
# blocks are timed flat with their own routed wires.
proc read_routed_level {} {
  require_env {TIMING_LIBS TIMING_NETLISTS TIMING_TOP TIMING_SPEF TIMING_SDC}
  require_files [concat $::env(TIMING_LIBS) $::env(TIMING_NETLISTS) $::env(TIMING_SPEF) $::env(TIMING_SDC)]

  if {[info commands ::set_thread_count] ne ""} {
    set_thread_count 4
  } else {
    sta::set_thread_count 4
  }
  suppress_msg 1212

  foreach library $::env(TIMING_LIBS) {
    read_liberty $library
  }
  foreach netlist $::env(TIMING_NETLISTS) {
    read_verilog $netlist
  }
  if {![link_design $::env(TIMING_TOP)]} {
    error "timing: $::env(TIMING_TOP) does not link"
  }

  set blocks {}
  if {[info exists ::env(TIMING_BLOCK)] && $::env(TIMING_BLOCK) ne ""} {
    require_env TIMING_BLOCK_SPEF
    require_files $::env(TIMING_BLOCK_SPEF)
    set blocks [get_cells -hierarchical -filter "ref_name == $::env(TIMING_BLOCK)" *]
    if {[llength $blocks] == 0} {
      error "timing: no instance of $::env(TIMING_BLOCK) in $::env(TIMING_TOP)"
    }
  }
  read_parasitics $blocks
  set unannotated [unannotated_nets]
  if {[llength $unannotated]} {
    error "timing: [llength $unannotated] loaded nets without parasitics, first [lindex $unannotated 0]"
  }

  # The port budgets follow the built tree, and set_load in the constraints
  # is lost on the port nets until the parasitics are read once more.
  set ::clock_tree_built 1
  read_sdc $::env(TIMING_SDC)
  read_parasitics $blocks
  return $blocks
}

# Drivers whose loaded net has no parasitics or only part of them. A driver
# with no load, such as an unused carry output, carries no wire and is left
# out. The timer lists a partly annotated driver with its bare loads below it.
proc unannotated_nets {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> whole]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "timing: no annotation summary from the timer"
  }
  set section ""
  set listed [dict create whole 0 partial 0]
  set missing {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section whole
      continue
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
      continue
    } elseif {[string trim $line] eq "" || [regexp {^  } $line]} {
      continue
    } elseif {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
      error "timing: unparsed annotation line '$line'"
    }
    dict incr listed $section
    if {$section eq "partial"} {
      lappend missing $name
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "timing: no pin or port $name"
    }
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $ports] > 0} {
      lappend missing $name
    }
  }
  if {[dict get $listed whole] != $whole || [dict get $listed partial] != $partial} {
    error "timing: [dict get $listed whole] and [dict get $listed partial] drivers listed, $whole and $partial counted"
  }
  return $missing
}

# Register clock pins of a clock with their latency, early and late averaged,
# as the port budgets measure them
proc register_latencies {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      error "timing: no clock arrival at [get_full_name $pin]"
    }
    dict set found $pin [expr {($late + $early) / 2.0}]
  }
  return $found
}

# Insertion delay and skew of each clock, by the top and each tile copy.
# Returns the report's lines and its failures.
proc clock_lines {blocks corner} {
  set tile_names [lmap block $blocks {get_full_name $block}]
  set failures {}
  set lines {}
  lappend lines "$::env(TIMING_TOP) clocks at $corner with routed parasitics, register latency midway between early and late, ps"
  lappend lines [format "%-12s %-10s %7s %8s %8s %8s %8s" clock sinks count min mean max skew]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies [register_latencies $name]
    if {[dict size $latencies] == 0} {
      lappend failures "$name reaches no register"
      continue
    }

    # sinks of the top and of each tile copy
    set groups [dict create top {}]
    foreach tile $tile_names {
      dict set groups $tile {}
    }
    dict for {pin latency} $latencies {
      set owner top
      set pin_name [get_full_name $pin]
      set slash [string first / $pin_name]
      set prefix [string range $pin_name 0 $slash-1]
      if {$slash > 0 && [dict exists $groups $prefix] && $prefix ne "top"} {
        set owner $prefix
      }
      dict lappend groups $owner $latency
    }

    lassign [stats [dict values $latencies]] count low mean high
    lappend lines [format "%-12s %-10s %7d %8.1f %8.1f %8.1f %8.1f" $name all $count $low $mean $high [expr {$high - $low}]]
    if {[llength $tile_names] == 0} {
      continue
    }

    set top_mean ""
    if {[llength [dict get $groups top]]} {
      lassign [stats [dict get $groups top]] count low top_mean high
      lappend lines [format "%-12s %-10s %7d %8.1f %8.1f %8.1f %8.1f" $name top $count $low $top_mean $high [expr {$high - $low}]]
    }
    set balance {}
    foreach tile $tile_names {
      set values [dict get $groups $tile]
      if {[llength $values] == 0} {
        continue
      }
      lassign [stats $values] count low tile_mean high
      lappend lines [format "%-12s %-10s %7d %8.1f %8.1f %8.1f %8.1f" $name $tile $count $low $tile_mean $high [expr {$high - $low}]]
      if {$top_mean ne ""} {
        lappend balance [expr {$tile_mean - $top_mean}]
      }
    }

    # A clock that reaches the tiles must reach every copy.
    set reached [llength [lsearch -all -not [lmap tile $tile_names {llength [dict get $groups $tile]}] 0]]
    if {$reached > 0 && $reached != [llength $tile_names]} {
      lappend failures "$name reaches $reached of [llength $tile_names] tiles"
    }
    if {[llength $balance]} {
      lassign [stats $balance] count low mean high
      lappend lines [format "%-12s tile-to-top balance (tile mean less top mean) %.1f to %.1f ps, mean %.1f" \
        $name $low $high $mean]
    }
  }
  return [list $lines $failures]
}

proc stats {values} {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count $low $mean $high]
}

# The worst of the paths found, one for each path group.
proc worst_path {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}
