# Scan chains of slv_cluster, stitched by location after global placement

# Chains 0 to 3 run through the four chains of every tile, lower row west to
# east and upper row back west, with a lockup latch behind each tile. Chain 4
# holds the top's core flops and chain 5 its pclk flops.
source $::env(CLUSTER_PLAN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spine_bottom [lindex $plan_spine 1]
set tile_chains 4
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a register, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 130 "net $name exists already"
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Takes a port's net off whatever drove it (the RTL ties scan outputs low)
# and removes drivers that are left without loads.
proc release_port {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    set driver [driver_of $net]
    if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
  return $bterm
}

proc disconnect_input {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  set driver [driver_of $net]
  if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
}

# port buffers: scan_in[N] -> buffer -> returned net, and net -> buffer -> scan_out[N]
proc buffer_input {block master chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [new_net $block "scan_in_port_$chain"]
    $bterm connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    disconnect_input $iterm
  }
  set buffer [odb::dbInst_create $block $master "scan_in_buffer_$chain"]
  set net [new_net $block "scan_chain_${chain}_head"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  lassign [$bterm getFirstPinLocation] found x y
  place_near $buffer $x $y
  return $net
}

proc buffer_output {block master chain net} {
  set bterm [release_port $block "scan_out\[$chain\]"]
  set port_net [new_net $block "scan_out_port_$chain"]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lassign [$bterm getFirstPinLocation] found x y
  place_near $buffer $x $y
}

# tiles in chain order
set lower {}
set upper {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "slv_tile"} continue
  lassign [$inst getLocation] x y
  if {$y < $spine_bottom * $dbu} {
    lappend lower [list $x $inst]
  } else {
    lappend upper [list $x $inst]
  }
}
set tiles [concat [lmap item [lsort -integer -index 0 $lower] {lindex $item 1}] \
  [lmap item [lsort -integer -decreasing -index 0 $upper] {lindex $item 1}]]

# chains through the tiles
for {set chain 0} {$chain < $tile_chains} {incr chain} {
  set net [buffer_input $block $buffer_master $chain]
  set position 0
  foreach tile $tiles {
    set scan_in [$tile findITerm "scan_in\[$chain\]"]
    disconnect_input $scan_in
    $scan_in connect $net

    set scan_out [$tile findITerm "scan_out\[$chain\]"]
    set tile_net [$scan_out getNet]
    if {$tile_net eq "NULL"} {
      set tile_net [new_net $block "scan_tile_[$tile getName]_$chain"]
      $scan_out connect $tile_net
    }

    # The latch holds the tile's bit through the high phase, so the next
    # tile's first flop, clocked later than the top, cannot see it early.
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_[incr position]"]
    [$latch findITerm D] connect $tile_net
    [$latch findITerm CLK] connect [[$tile findITerm clk] getNet]
    set net [new_net $block "scan_chain_${chain}_[$latch getName]"]
    [$latch findITerm Q] connect $net
    lassign [$scan_out getAvgXY] found x y
    set inward [expr {$y < $spine_bottom * $dbu ? $dbu : -$dbu}]
    place_near $latch $x [expr {$y + $inward}]
  }
  buffer_output $block $buffer_master $chain $net
}

# top flops by domain
set domains {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    utl::error FLW 131 "scan flop [$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port $inst
}

# Shift-register runs (a synchronizer's stages among them) stay together and
# in order, so no chain puts a scan load on a first stage or ends on one. A
# run may pass one gate between its flops, such as a synchronous reset.
proc single_load {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" ? $iterm : [continue]}
  }]
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
    return NULL
  }
  return [lindex $loads 0]
}

proc next_stage {inst flops} {
  set load [single_load [[$inst findITerm QN] getNet]]
  if {$load eq "NULL"} {
    return ""
  }
  set next [$load getInst]
  if {![dict exists $flops [$next getName]]} {
    set outputs [lmap iterm [$next getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] != 1} {
      return ""
    }
    set load [single_load [[lindex $outputs 0] getNet]]
    if {$load eq "NULL"} {
      return ""
    }
    set next [$load getInst]
  }
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $flops [$next getName]]} {
    return ""
  }
  return [$next getName]
}

# snake over bands of the die, so a chain starts and ends on the west side
set band_height [expr {([lindex $plan_die 3] - [lindex $plan_die 1]) / 16.0 * $dbu}]
foreach {port chain} {clk 4 pclk 5} {
  set flops {}
  foreach inst [dict get $domains $port] {
    dict set flops [$inst getName] $inst
  }
  set following {}
  set preceded {}
  dict for {name inst} $flops {
    set next [next_stage $inst $flops]
    if {$next ne "" && ![dict exists $preceded $next] && $next ne $name} {
      dict set following $name $next
      dict set preceded $next $name
    }
  }

  set runs {}
  set visited {}
  set heads [concat [lmap name [dict keys $flops] {expr {[dict exists $preceded $name] ? [continue] : $name}}] \
    [dict keys $flops]]
  foreach name $heads {
    if {[dict exists $visited $name]} continue
    set run {}
    while {$name ne "" && ![dict exists $visited $name]} {
      dict set visited $name 1
      lappend run $name
      set name [expr {[dict exists $following $name] ? [dict get $following $name] : ""}]
    }
    lassign [[dict get $flops [lindex $run 0]] getLocation] x y
    set band [expr {int(($y - [lindex $plan_die 1] * $dbu) / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend runs [list $band $key $run]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $runs]]

  set net [buffer_input $block $buffer_master $chain]
  set count 0
  foreach item $ordered {
    foreach name [lindex $item 2] {
      set inst [dict get $flops $name]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [new_net $block "scan_chain_${chain}_$name"]
        [$inst findITerm QN] connect $net
      }
      incr count
    }
  }
  buffer_output $block $buffer_master $chain $net
  utl::info FLW 132 "chain $chain: $count flops from the $port domain"
}
utl::info FLW 133 "chains 0 to [expr {$tile_chains - 1}]: [llength $tiles] tiles each"

# supplies of the latches and port buffers added here
global_connect
