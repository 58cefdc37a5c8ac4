# slv_tile floorplan and scan targets, sourced by the placed check

set block [ord::get_db_block]
set die [$block getDieArea]

# every signal pin on the north edge
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$port getBBox]
  if {[$box yMax] != [$die yMax]} {
    finding "pin [$port getName] is not on the north edge"
  }
}

# Trace each chain from scan_in to scan_out, through buffers and inverters.
proc chain_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_next [$output getNet]]
        }
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend found [list port $port]
    }
  }
  return $found
}

set on_chains 0
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= [llength [$block getInsts]]} {
    set hops [lsearch -all -inline -index 0 [chain_next $net] flop]
    if {[llength $hops] != 1} {
      foreach hop [lsearch -all -inline -index 0 [chain_next $net] port] {
        if {[[lindex $hop 1] getName] eq "scan_out\[$chain\]"} {
          set end [[lindex $hop 1] getName]
        }
      }
      break
    }
    set flop [lindex $hops 0 1]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    finding "scan chain $chain stops after $length flops"
  }
  puts "figure: scan chain $chain, $length flops"
  incr on_chains $length
}
set flops [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
if {$on_chains != $flops} {
  finding "[expr {$flops - $on_chains}] of $flops scan flops are on no chain"
}
