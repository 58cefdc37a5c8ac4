# Scan flops in place of the top's flops

# Each DFFHQN becomes the SDFH of the same drive and flavour, which has the
# same QN polarity. The reset synchronizers' DFFASRHQN keep their asynchronous
# clear and stay off the chains, as the plan has it. SI stays open until the
# chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $master -> flavour]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      utl::error FLW 120 "[$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDFH$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  # A plain flop lacks the scan pins, so its master can't be swapped in place.
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 122 "scan swap: $swapped flops swapped, $kept reset synchronizer flops kept"
