# Clock figures of the built cluster tree at one corner

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
source $::env(CLOCK_PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && [file exists $::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
set clock core_clk

# The tile's view gives its own insertion delay, early and late, against the
# slew at its clock pin (rising edge).
proc insertion_table {lib kind} {
  set file [open $lib]
  set templates {}
  set template ""
  set type ""
  set index ""
  set values ""
  while {[gets $file line] >= 0} {
    if {[regexp {lu_table_template\((\w+)\)} $line -> template]} {
      continue
    }
    if {$template ne "" && [regexp {index_1\("([^"]*)"\)} $line -> found]} {
      dict set templates $template [split $found ,]
      set template ""
    }
    regexp {timing_type : (\w+)} $line -> type
    if {$type eq $kind && [regexp {cell_rise\((\w+)\)} $line -> name]} {
      set index [dict get $templates $name]
    }
    if {$index ne "" && [regexp {values\("([^"]*)"\)} $line -> found]} {
      set values [split $found ,]
      break
    }
  }
  close $file
  if {$values eq ""} {
    error "no $kind in $lib"
  }
  list $index $values
}

proc interpolate {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$slew <= [lindex $index [expr {$i + 1}]]} {
      break
    }
  }
  set i [expr {min($i, $last - 1)}]
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc spread {name times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "clock: %-26s %5d pins  min %7.1f  mean %7.1f  max %7.1f  spread %6.1f ps" \
    $name [llength $times] $low $mean $high [expr {$high - $low}]]
  return $mean
}

# top registers
set registers {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_macro] && [get_property $cell ref_name] ni {slv_tile fakeram_256x64}} {
    dict set registers [get_full_name $pin] [arrival $pin]
  }
}
set mean [spread "top registers" [dict values $registers]]
set late [lsort -real -decreasing -stride 2 -index 1 $registers]
puts "clock: latest top registers [lrange $late 0 9]"

# registers on port paths
set inputs [lmap port [all_inputs] {
  expr {[get_full_name $port] in {clk pclk rst_n presetn scan_en} ? [continue] : $port}
}]
set port_pins {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  if {[get_full_name $cell] eq ""} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
    if {[dict exists $registers [get_full_name $pin]]} {
      dict set port_pins [get_full_name $pin] [dict get $registers [get_full_name $pin]]
    }
  }
}
if {[dict size $port_pins]} {
  spread "port registers" [dict values $port_pins]
  set worst 0.0
  set worst_pin ""
  dict for {pin time} $port_pins {
    if {abs($time - $mean) > $worst} {
      set worst [expr {abs($time - $mean)}]
      set worst_pin $pin
    }
  }
  puts [format "clock: port registers, farthest from the mean of all registers %.1f ps (%s)" $worst $worst_pin]
}

# tiles, at their pins and at their own registers
set early_table [insertion_table $::env(CLOCK_TILE_LIB) min_clock_tree_path]
set late_table [insertion_table $::env(CLOCK_TILE_LIB) max_clock_tree_path]
set tile_pins {}
set tile_registers {}
foreach pin [get_pins -quiet */clk -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] ne "slv_tile"} {
    continue
  }
  set at [arrival $pin]
  set slew [get_property $pin slew_max_rise]
  set early [interpolate $early_table $slew]
  set late [interpolate $late_table $slew]
  set inside [expr {($early + $late) / 2}]
  lappend tile_pins $at
  lappend tile_registers [expr {$at + $inside}]
  puts [format "clock: %-12s pin %7.1f  insertion %6.1f to %6.1f  registers %+6.1f to %+6.1f of the top mean" \
    [get_full_name $cell] $at $early $late [expr {$at + $early - $mean}] [expr {$at + $late - $mean}]]
}
spread "tile clock pins" $tile_pins
spread "tile registers, midway" $tile_registers

# SRAMs
foreach pin [get_pins -quiet */clk -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "fakeram_256x64"} {
    puts [format "clock: %-40s %7.1f  against top mean %+6.1f ps" [get_full_name $pin] [arrival $pin] \
      [expr {[arrival $pin] - $mean}]]
  }
}

report_clock_skew -clock $clock
report_clock_skew -clock apb_clk
