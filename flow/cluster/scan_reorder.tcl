# Chains 4 and 5 in clock-leaf order

# The chains of the top's own flops were stitched by location before the tree
# existed, so neighbours in a chain often hang on different leaves, and every
# such shift hop needed hold buffers for the skew between the two leaves.
# Once the tree is built we stitch them again, one leaf after another, so that
# most hops launch and capture on the same leaf buffer. A synchronizer's first
# stage keeps its second stage as its successor, so no chain loads or ends on
# a first stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# the flop that takes this one's output at its D pin, directly or through one gate
proc functional_next {inst} {
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "D" && [string match SDF* [[$load getMaster] getName]]} {
      lappend found $load
    } elseif {$pin ne "SI" && [$iterm isInputSignal]} {
      set gate [output_of $load]
      if {$gate eq "NULL" || [$gate getNet] eq "NULL"} continue
      foreach inner [[$gate getNet] getITerms] {
        if {[[$inner getMTerm] getName] eq "D" && [string match SDF* [[[$inner getInst] getMaster] getName]]} {
          lappend found [$inner getInst]
        }
      }
    }
  }
  return [expr {[info exists found] ? $found : {}}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the next flop of a chain behind a net (or the chain's output buffer),
# through buffers, and those buffers
proc scan_load {net tail} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" || [$iterm getInst] eq $tail} {
      return [list [$iterm getInst] {}]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set found [scan_load [[$inst findITerm Y] getNet] $tail]
      if {$found ne ""} {
        return [list [lindex $found 0] [concat [list $inst] [lindex $found 1]]]
      }
    }
  }
  return ""
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# nearest-neighbour order of items {key start_xy end_xy}, from a point
proc tour {items from} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set d [distance $from [lindex $item 1]]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order [lindex $item 0]
    set from [lindex $item 2]
    set items [lreplace $items $best $best]
  }
  return $order
}

foreach chain {4 5} {
  set head [$block findNet "scan_chain_${chain}_head"]
  set tail_buffer [$block findInst "scan_out_buffer_$chain"]
  if {$head eq "NULL" || $tail_buffer eq "NULL"} {
    utl::error FLW 140 "chain $chain has no head net or output buffer"
  }

  # the chain as stitched, with any buffers that repair put on its hops
  set flops {}
  set buffers {}
  set net $head
  while {[set next [scan_load $net $tail_buffer]] ne ""} {
    lassign $next flop path
    lappend buffers {*}$path
    if {$flop eq $tail_buffer} break
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$next eq ""} {
    utl::error FLW 141 "chain $chain does not end at its output buffer"
  }

  # runs: a synchronizer's stages as stitched
  set runs {}
  set run [list [lindex $flops 0]]
  foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
    if {[string match *_sync.first* [$previous getName]] && $flop in [functional_next $previous]} {
      lappend run $flop
    } else {
      lappend runs $run
      set run [list $flop]
    }
  }
  lappend runs $run

  # runs by the leaf of their first flop
  set leaves {}
  foreach run $runs {
    dict lappend leaves [leaf_of [lindex $run 0]] $run
  }

  # leaves in a tour from the input port, runs in a tour inside each leaf
  set items {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach run $members {
      lassign [centre [lindex $run 0]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set point [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    lappend items [list $leaf $point $point]
  }
  set from [centre [$block findInst "scan_in_buffer_$chain"]]
  set ordered {}
  foreach leaf [tour $items $from] {
    set runs_here [lmap run [dict get $leaves $leaf] {
      list $run [centre [lindex $run 0]] [centre [lindex $run end]]
    }]
    foreach run [tour $runs_here $from] {
      lappend ordered {*}$run
      set from [centre [lindex $run end]]
    }
  }
  if {[llength $ordered] != [llength $flops]} {
    utl::error FLW 142 "chain $chain: [llength $ordered] flops ordered of [llength $flops]"
  }

  # stitch again
  set hops_before 0
  foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
    if {[leaf_of $previous] ne [leaf_of $flop]} {
      incr hops_before
    }
  }
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set tail [$tail_buffer findITerm A]
  $tail disconnect
  foreach buffer [lreverse $buffers] {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
  set net $head
  foreach flop $ordered {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $tail connect $net

  set hops_after 0
  foreach previous [lrange $ordered 0 end-1] flop [lrange $ordered 1 end] {
    if {[leaf_of $previous] ne [leaf_of $flop]} {
      incr hops_after
    }
  }
  utl::info FLW 143 "chain $chain: [llength $ordered] flops in [llength $runs] runs on [dict size $leaves] leaves,\
    hops between leaves $hops_before before and $hops_after after"
}
