# Functional ECO on the routed top: the changed registers' new cones

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_1_grt.sdc
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db [ord::get_db]
set touched {}

# New cells and nets take a prefix of their own in each revision, so that a
# second revision's names never meet the first one's.
set prefix $::env(ECO_PREFIX)

proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {inst} {
  regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 160 "ECO: no instance $name in the routed database"
  }
  return $inst
}

# the flop that feeds a flop's scan input, through hold buffers
proc scan_source {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[is_register $driver]} {
      return $driver
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# Fillers are taken out so that the new cells find free sites. The fill
# stage puts them back, named by their site, so that every gap that no new
# cell took gets the fillers that it had.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
utl::info FLW 161 "ECO: $fillers fillers taken out"

global_route -start_incremental

# nets of the database that the cones read
set nets {}
foreach entry $eco_inputs {
  lassign $entry name kind source
  switch $kind {
    port {
      set bterm [$block findBTerm $source]
      if {$bterm eq "NULL"} {
        utl::error FLW 162 "ECO: no port $source"
      }
      set net [$bterm getNet]
      # past the port buffer, which alone loads the port's net
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          set net [[output_of $buffer] getNet]
        }
      }
      dict set nets $name $net
    }
    pin {
      lassign $source inst_name pin
      set iterm [[find_inst $inst_name] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 163 "ECO: $inst_name/$pin drives no net"
      }
      dict set nets $name [$iterm getNet]
    }
    new {
    }
    default {
      utl::error FLW 164 "ECO: unknown input kind $kind"
    }
  }
}

# old cones: every gate behind a changed register's data pin, back to
# registers, macros and ports
# A changed output's endpoint is the input of the repeaters that drive its
# port: the chain of buffers and inverters, each loading only the next, is
# walked back from the port, and the deepest input behind an even number of
# inverters takes the new cone. Where every input of the chain lies behind
# an odd number, the deepest takes it through a new inverter.
if {![info exists eco_removed_registers]} {
  set eco_removed_registers {}
}
if {![info exists eco_ports]} {
  set eco_ports {}
}
proc repeater_input {inst} {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
    return NULL
  }
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs] != 1} {
    return NULL
  }
  return [list [lindex $inputs 0] [expr {$kind eq "INV"}]]
}
set port_ends {}
foreach entry $eco_ports {
  lassign $entry port
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 162 "ECO: no port $port"
  }
  set net [$bterm getNet]
  set end NULL
  set odd_end NULL
  set inverted 0
  while {1} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - [llength $drivers]}]
    if {[llength $drivers] != 1 || $loads != 1} break
    set stage [repeater_input [[lindex $drivers 0] getInst]]
    if {$stage eq "NULL"} break
    lassign $stage input inverts
    set inverted [expr {$inverted ^ $inverts}]
    if {$inverted} {
      set odd_end $input
    } else {
      set end $input
    }
    set net [$input getNet]
  }
  if {$end ne "NULL"} {
    dict set port_ends $port [list $end 0]
  } elseif {$odd_end ne "NULL"} {
    dict set port_ends $port [list $odd_end 1]
  } else {
    utl::error FLW 185 "ECO: output $port has no repeater chain to take its new cone"
  }
}

set old_cone {}
set cone_starts [lmap name [concat [lmap entry $eco_changed {lindex $entry 0}] $eco_removed_registers] {
  [[find_inst $name] findITerm D] getNet
}]
dict for {port port_end} $port_ends {
  lappend cone_starts [[lindex $port_end 0] getNet]
}
foreach start $cone_starts {
  set stack [list $start]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set gate [$iterm getInst]
      if {[is_register $gate] || [[$gate getMaster] isBlock] || [dict exists $old_cone [$gate getName]]} continue
      dict set old_cone [$gate getName] $gate
      foreach input [$gate getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend stack [$input getNet]
        }
      }
    }
  }
}
utl::info FLW 165 "ECO: [dict size $old_cone] gates in the old cones of [llength $eco_changed] registers,\
  [llength $eco_ports] outputs and [llength $eco_removed_registers] removed registers"

# new registers, scan flops of the same drive and flavour
set added {}
foreach entry $eco_registers {
  lassign $entry name master d_net qn_net clock_net
  if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $master -> flavour]} {
    utl::error FLW 166 "ECO: new register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFH$flavour] $name]
  set net [odb::dbNet_create $block $prefix$qn_net]
  [$inst findITerm QN] connect $net
  dict set nets $qn_net $net
  dict set added $name [list $inst $d_net $clock_net]
}

# new cone cells and the nets that they drive
set cells {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    utl::error FLW 167 "ECO: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell_master $prefix$name]
  dict set cells $name [list $inst $pins]
  foreach pin_net $pins {
    lassign $pin_net pin net_name
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} {
      set net [odb::dbNet_create $block $prefix$net_name]
      dict set nets $net_name $net
      $iterm connect $net
    }
  }
}
dict for {name cell} $cells {
  lassign $cell inst pins
  foreach pin_net $pins {
    lassign $pin_net pin net_name
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} continue
    if {![dict exists $nets $net_name]} {
      utl::error FLW 168 "ECO: $net_name, read by $name/$pin, is neither in the cones nor in the database"
    }
    $iterm connect [dict get $nets $net_name]
    touch [dict get $nets $net_name]
  }
}

# each changed register takes its new cone, and the new ones theirs
foreach entry $eco_changed {
  lassign $entry name d_net
  set iterm [[find_inst $name] findITerm D]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $nets $d_net]
  touch [dict get $nets $d_net]
}
dict for {name register} $added {
  lassign $register inst d_net
  [$inst findITerm D] connect [dict get $nets $d_net]
  touch [dict get $nets $d_net]
}
set port_inverters {}
foreach entry $eco_ports {
  lassign $entry port net_name
  lassign [dict get $port_ends $port] end invert
  if {[$end getNet] ne "NULL"} {
    touch [$end getNet]
  }
  $end disconnect
  set cone_net [dict get $nets $net_name]
  if {$invert} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] ${prefix}_invert_[regsub -all {\W} $port _]]
    [$inverter findITerm A] connect $cone_net
    set cone_net [odb::dbNet_create $block ${prefix}_inverted_[regsub -all {\W} $port _]]
    [$inverter findITerm Y] connect $cone_net
    lappend port_inverters $inverter
    utl::info FLW 186 "ECO: output $port takes its new cone through [$inverter getName]"
  }
  $end connect $cone_net
  touch $cone_net
  touch [dict get $nets $net_name]
}

# A register that the new design no longer has leaves its chain, which closes
# over it, and its clock leaf. Only the chain may still read it, since every
# other reader lies in a changed register's old cone. The hold buffers of its
# shift hop go with the unloaded gates below.
set removed_file [open $::env(ECO_REMOVED) w]
set removed_outputs {}
foreach name $eco_removed_registers {
  set inst [find_inst $name]
  set output [$inst findITerm QN]
  set shift_in [[$inst findITerm SI] getNet]
  set next NULL
  foreach flop [$block getInsts] {
    if {[string match SDF* [[$flop getMaster] getName]] && $flop ne $inst && [scan_source $flop] eq $inst} {
      set next $flop
    }
  }
  if {$next ne "NULL"} {
    set hop [[$next findITerm SI] getNet]
    while {$hop ne [$output getNet]} {
      set driver [[lindex [lmap iterm [$hop getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
      dict set old_cone [$driver getName] $driver
      set hop [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $shift_in
    touch $shift_in
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  if {$next eq "NULL"} {
    utl::error FLW 179 "ECO: removed register $name ends its scan chain"
  }
  lappend removed_outputs [list $name [$output getNet]]
  odb::dbInst_destroy $inst
  puts $removed_file $name
  utl::info FLW 178 "ECO: register $name removed, its chain closed ahead of [$next getName]"
}

# The old cones' gates that no longer drive anything are removed, the
# buffers of their nets with them.
set removed 0
set more 1
while {$more} {
  set more 0
  dict for {name gate} $old_cone {
    set output [output_of $gate]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    foreach iterm [$gate getITerms] {
      touch [$iterm getNet]
    }
    puts $removed_file $name
    odb::dbInst_destroy $gate
    if {$net ne "NULL"} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
    dict unset old_cone $name
    incr removed
    set more 1
  }
}
close $removed_file
foreach entry $removed_outputs {
  lassign $entry name net
  if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
    utl::error FLW 177 "ECO: removed register $name is still read by [[[lindex [$net getITerms] 0] getInst] getName]"
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
utl::info FLW 169 "ECO: $removed old gates removed, [dict size $old_cone] kept for other loads"

# First places: each new cell at the mean of the placed pins that it meets,
# repeated so that cells inside a cone follow their neighbours.
set new_insts [concat [lmap {name cell} $cells {lindex $cell 0}] [lmap {name register} $added {lindex $register 0}] \
  $port_inverters]
set places {}
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $places [$neighbour getName]]} {
          lassign [dict get $places [$neighbour getName]] x y
        } elseif {[$neighbour isPlaced] && [lsearch -exact $new_insts $neighbour] < 0} {
          lassign [$other getAvgXY] found x y
          if {!$found} {
            lassign [centre $neighbour] x y
          }
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set places [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $places [$inst getName]]} {
    utl::error FLW 170 "ECO: [$inst getName] meets no placed cell"
  }
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}

# A new flop takes the nearest leaf of its clock's tree that has room for
# another sink, and joins that leaf's stretch of the scan chain in front of
# its nearest flop there whose chain predecessor hangs on the same leaf, so
# that both of its shift hops stay on one leaf.
# By default a leaf has room below 20 sinks, and the nearest is the one whose
# buffer is nearest. With ECO_LEAF_BY_WIRE set (the third revision on), a
# leaf has room below the largest leaf of its clock, as the tree builder made
# them, and the nearest is the one with a sink nearest to the new flop, so
# that the leaf gains the least wire: a leaf buffer that lies far from the
# flop drives all of the wire to it, and the clock slew at its sinks grows.

set by_wire [expr {[info exists ::env(ECO_LEAF_BY_WIRE)] && $::env(ECO_LEAF_BY_WIRE) ne ""}]
set leaf_limit 20
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set sinks {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [llength $sinks] > 0 && [llength $sinks] == [llength [$net getITerms]] - 1} {
    dict set leaves [$net getName] [list $net $driver $sinks]
  }
}

# the distance from a place to the nearest of the cells
proc eco_nearest {place insts} {
  set best ""
  foreach inst $insts {
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

set scan_enable NULL
dict for {name register} $added {
  lassign $register inst d_net clock_net
  set place [dict get $places $name]
  set best ""
  set limit $leaf_limit
  if {$by_wire} {
    set limit 0
    dict for {leaf_name leaf} $leaves {
      if {[string match "*_$clock_net" $leaf_name]} {
        set limit [expr {max($limit, [llength [lindex $leaf 2]])}]
      }
    }
  }
  dict for {leaf_name leaf} $leaves {
    lassign $leaf net driver sinks
    if {![string match "*_$clock_net" $leaf_name] || [llength $sinks] >= $limit} continue
    if {$by_wire} {
      set distance [eco_nearest $place $sinks]
    } else {
      set distance [eco_nearest $place [list $driver]]
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_name
      set best_distance $distance
    }
  }
  # A clock whose tree was built with larger leaves takes one sink more
  # than its largest.
  if {$best eq ""} {
    set largest 0
    dict for {leaf_name leaf} $leaves {
      if {[string match "*_$clock_net" $leaf_name]} {
        set largest [expr {max($largest, [llength [lindex $leaf 2]])}]
      }
    }
    dict for {leaf_name leaf} $leaves {
      lassign $leaf net driver sinks
      if {![string match "*_$clock_net" $leaf_name] || [llength $sinks] > $largest} continue
      lassign [centre $driver] x y
      set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_name
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 171 "ECO: no leaf of $clock_net has room for $name"
  }
  lassign [dict get $leaves $best] net driver sinks
  [$inst findITerm CLK] connect $net
  touch $net
  dict set leaves $best [list $net $driver [concat $sinks [list $inst]]]

  set next ""
  foreach sink $sinks {
    if {[scan_source $sink] ni $sinks} continue
    set distance [expr {abs([lindex [centre $sink] 0] - [lindex $place 0]) + abs([lindex [centre $sink] 1] - [lindex $place 1])}]
    if {$next eq "" || $distance < $next_distance} {
      set next $sink
      set next_distance $distance
    }
  }
  if {$next eq ""} {
    utl::error FLW 176 "ECO: no flop on $best follows another flop of that leaf in a chain"
  }
  set scan_in [$next findITerm SI]
  set shift_in [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $shift_in
  $scan_in connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  foreach pin {SI SE} {
    touch [[$next findITerm $pin] getNet]
  }
  touch $shift_in
  utl::info FLW 172 "ECO: $name on $best, in the chain ahead of [$next getName]"
}

# The start cells stay where they are while the new ones are legalized.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# every net that gained or lost a pin is routed again
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_connect
global_route -end_incremental
utl::info FLW 173 "ECO: [llength $new_insts] cells added, $rerouted nets routed again"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_route_cones_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 174 "ECO: nets left unrouted"
}
set antennas [check_antennas]
if {$antennas > 0} {
  utl::error FLW 175 "ECO: $antennas nets break the antenna rules"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_routed.odb
