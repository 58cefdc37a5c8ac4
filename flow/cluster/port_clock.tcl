# Early clock for the port input stages

# The trace and event inputs have no minimum delay outside, counted from the
# registers' mean clock arrival. Their hold check then needs the derates of
# both clock paths, about 46 ps at FF (half of them on the trunk that the
# reference register and the capturing flop share, which the check does not
# credit back), beside the uncertainty and hold time, while the port's wire
# and buffer give about 41 ps. The flops that capture these inputs are
# therefore clocked one tree level early: a copy of their leaf buffer is fed
# from the net above the leaf's driver, which takes one buffer stage (25 to
# 37 ps at FF) off their clock path. The north trace stage stays on the tree,
# because its outputs' hold, timed flat against the mean arrival of the
# tiles' registers too, has no room for an early launch.
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# port stages by the buffer two levels above them
set patterns {u_trace_south.* u_event_dist.in_data* u_event_dist.in_valid*}
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
  set leaf [[net_driver [[$inst findITerm CLK] getNet]] getInst]
  set parent [net_driver [[$leaf findITerm A] getNet]]
  if {$parent eq "NULL" || [[$parent getInst] findITerm A] eq "NULL"} {
    utl::error FLW 160 "$name: no buffer above its leaf [$leaf getName]"
  }
  dict lappend groups [[$parent getInst] getName] [list $inst $leaf]
}

# at most as many flops a buffer as a leaf of the tree drives
set per_buffer 24
set index 0
dict for {parent members} $groups {
  set feed [[[$block findInst $parent] findITerm A] getNet]
  set members [lsort -integer -index 2 [lmap member $members {
    concat $member [lindex [[lindex $member 0] getLocation] 0]
  }]]
  for {set first 0} {$first < [llength $members]} {incr first $per_buffer} {
    set chunk [lrange $members $first [expr {$first + $per_buffer - 1}]]
    set leaf [lindex $chunk 0 1]
    set buffer [odb::dbInst_create $block [$leaf getMaster] port_clock_buffer_$index]
    set net [odb::dbNet_create $block port_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net

    set sum_x 0
    set sum_y 0
    foreach member $chunk {
      set pin [[lindex $member 0] findITerm CLK]
      $pin disconnect
      $pin connect $net
      lassign [[lindex $member 0] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 161 "[llength $chunk] port flops behind [$buffer getName], fed from [$feed getName]"
    incr index
  }
}

# Leaves left without loads go.
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
global_connect
