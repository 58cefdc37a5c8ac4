# SRAM clocks, then the port budgets and timing repair

# Each SRAM gets a leaf buffer of its own, a copy of the one that drives the
# nearest core register and fed from the same net, so it sees the clock at
# the same depth as the logic around it. A leaf net stretched to the SRAM pin
# would make the SRAM and that leaf's registers late.
set block [ord::get_db_block]
set registers {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {![[$inst getMaster] isBlock]} {
    lappend registers $inst
  }
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set index 0
foreach name $::sram_clock_pins {
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach inst $registers {
    lassign [$inst getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set leaf [[clock_driver [[$best findITerm CLK] getNet]] getInst]
  set feed [[$leaf findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$leaf getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$x + 2 * [$block getDbUnitsPerMicron]}] [expr {$y - [$block getDbUnitsPerMicron]}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 131 "$name/clk behind [$buffer getName], fed from [$feed getName] as [$leaf getName]"
  incr index
}
global_connect

source [file join [file dirname [info script]] port_clock.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]
source [file join [file dirname [info script]] .. common post_cts.tcl]
