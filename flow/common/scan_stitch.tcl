# Scan stitch by location and the scan enable tree

# Flops of one chain in a U: down the west half of its band, up the east half.
proc scan_chain_order {flops} {
  set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
  set split [lindex $xs [expr {[llength $xs] / 2}]]
  set strip 5.4
  set west {}
  set east {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(floor($y / $strip))}]
    if {$x < $split} {
      lappend west [list $inst $x $row]
    } else {
      lappend east [list $inst $x $row]
    }
  }
  set order {}
  set rows [lsort -integer -unique [lmap flop [concat $west $east] {lindex $flop 2}]]
  set down [lreverse $rows]
  set turn 0
  foreach {half rows_in_turn} [list $west $down $east $rows] {
    foreach row $rows_in_turn {
      set in_row [lsearch -all -inline -index 2 -integer $half $row]
      set in_row [lsort -real -index 1 $in_row]
      if {$turn % 2} {
        set in_row [lreverse $in_row]
      }
      foreach flop $in_row {
        lappend order [lindex $flop 0]
      }
      if {[llength $in_row]} {
        incr turn
      }
    }
  }
  return $order
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]__scan_q"]
    $iterm connect $net
  }
  return $net
}

# Hand a port's net to a new driver, dropping the tie cell behind it.
proc scan_drive_port {port net} {
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    set readers [llength [$old getBTerms]]
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr readers
      }
    }
    if {$readers == 0} {
      foreach iterm [$old getITerms] {
        set cell [$iterm getInst]
        if {[string match TIE* [[$cell getMaster] getName]]} {
          odb::dbInst_destroy $cell
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $port connect $net
}

proc scan_input_net {port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$port getName]]
    $port connect $net
  }
  return $net
}

proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    }
  }
  set flops [lsort -real -index 1 $flops]
  set count [llength $flops]

  # one band of equal size per chain, west to east
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$count * $chain / $chains}]
    set last [expr {$count * ($chain + 1) / $chains - 1}]
    set order [scan_chain_order [lrange $flops $first $last]]

    set previous [scan_input_net [$block findBTerm "scan_in\[$chain\]"]]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $inst]
    }
    scan_drive_port [$block findBTerm "scan_out\[$chain\]"] $previous
    puts "scan chain $chain: [llength $order] flops"
  }
}

# Split the loads of a net among new buffers, one for each patch of the core.
proc buffer_by_location {net loads per_buffer master prefix} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set patches [expr {max(1, int(ceil(sqrt(double([llength $loads]) / $per_buffer))))}]
  set width [expr {double([$core dx]) / $patches}]
  set height [expr {double([$core dy]) / $patches}]

  set groups {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min($patches - 1, int(($x - [$core xMin]) / $width))}]
    set row [expr {min($patches - 1, int(($y - [$core yMin]) / $height))}]
    dict lappend groups "$column,$row" [list $iterm $x $y]
  }

  # A dense patch is split, so that no buffer drives more than per_buffer loads.
  set clusters {}
  dict for {patch members} $groups {
    set members [lsort -real -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first $per_buffer} {
      lappend clusters [lrange $members $first [expr {$first + $per_buffer - 1}]]
    }
  }

  set inputs {}
  set index 0
  foreach members $clusters {
    # Verilog keeps cells and nets in one name space, so the two differ.
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set leaf [odb::dbNet_create $block ${prefix}_net_$index]
    incr index
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $leaf
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set size [llength $members]
    $buffer setLocation [expr {$sum_x / $size}] [expr {$sum_y / $size}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $leaf
    [$buffer findITerm A] connect $net
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

# Loads of a net behind any buffers and inverters on it, and those cells.
# A load behind an odd number of inverters is refused.
proc buffered_loads {net {inverted 0}} {
  set loads {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master -> kind]} {
      lappend cells $inst
      lassign [buffered_loads [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind eq "INV")}]] inner_loads inner_cells
      lappend loads {*}$inner_loads
      lappend cells {*}$inner_cells
    } elseif {$inverted} {
      error "scan enable: [$inst getName] sees an inverted scan_en"
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $cells]
}

# Two levels of buffers from the scan_en port to the scan flops and clock
# gates. Placement buffers the net by timing alone, and scan_en is constant
# in the functional constraints, so its buffers are replaced by a tree by
# location.
proc buffer_scan_enable {} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_en] getNet]
  lassign [buffered_loads $net] loads cells
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach cell $cells {
    [$cell findITerm A] disconnect
  }
  foreach cell $cells {
    set output [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }

  set flavour R
  if {[info exists ::env(PRIMARY_VT_TAG)]} {
    set flavour $::env(PRIMARY_VT_TAG)
  }
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavour]
  set leaves [buffer_by_location $net $loads 24 $master scan_en_leaf]
  set trunks [buffer_by_location $net $leaves 12 $master scan_en_trunk]
  puts "scan enable: [llength $loads] loads, [llength $cells] cells replaced by [llength $leaves] leaf and [llength $trunks] trunk buffers"
}
