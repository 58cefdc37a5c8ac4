# What the hold check of each input port asks of its data path
#
# For every input port of one clock we take the capturing register and split
# the delay that its hold check needs into the skew between the reference
# register and the capturing one, the derates on both clock paths (and the
# part of them on the path that both share, which the check does not credit
# back), the uncertainty and the library hold time. The data side is split
# into the port's own wire and driver, the hold buffers and the rest.

source [file join [file dirname [info script]] timing_common.tcl]
require_env {PORT_HOLD_PORTS PORT_HOLD_REPORT}
read_routed_level

set clock core_clk
set reference_pin [lindex $::core_reference [expr {[lsearch -exact $::core_reference -reference_pin] + 1}]]
if {$reference_pin eq ""} {
  error "port hold: the constraints set no reference pin for $clock"
}

# the clock buffers above a register's clock pin, from the root down
proc clock_path {pin} {
  set path {}
  set net [get_nets -of_objects $pin]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set path [linsert $path 0 $driver]
    set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $input] != 1} {
      error "port hold: clock cell [get_full_name $cell] has [llength $input] inputs"
    }
    set net [get_nets -quiet -of_objects $input]
  }
  return $path
}

proc arrivals {pin} {
  list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

set reference_path [clock_path [get_pins $reference_pin]]
lassign [arrivals [get_pins $reference_pin]] reference_early reference_late

set rows {}
foreach port [get_ports $::env(PORT_HOLD_PORTS)] {
  set path [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    error "port hold: no hold path from [get_full_name $port]"
  }
  set endpoint [get_property $path endpoint]
  set cell [get_cells -of_objects $endpoint]
  set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
  lassign [arrivals $clock_pin] capture_early capture_late

  # the shared part of the two clock paths, up to the last common buffer
  set common 0.0
  foreach a $reference_path b [clock_path $clock_pin] {
    if {$a eq "" || $b eq "" || [get_full_name $a] ne [get_full_name $b]} {
      break
    }
    lassign [arrivals $a] early late
    set common [expr {$late - $early}]
  }

  # data side
  set hold_buffers 0.0
  set port_stage 0.0
  set previous [get_property $path startpoint]
  set previous_time ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$previous_time ne "" && [get_property $pin direction] eq "output"} {
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[string match hold* $name]} {
        set hold_buffers [expr {$hold_buffers + $time - $previous_time}]
      }
    }
    set previous_time $time
  }

  set slack [get_property $path slack]
  set required [expr {[get_property $path required] - $reference_early}]
  set arrival [expr {[get_property $path arrival] - $reference_early}]
  lappend rows [list [get_full_name $port] [get_full_name $endpoint] \
    [expr {$capture_late - $reference_early}] \
    [expr {($capture_late + $capture_early) / 2 - ($reference_late + $reference_early) / 2}] \
    [expr {($capture_late - $capture_early) / 2 + ($reference_late - $reference_early) / 2}] \
    $common $required $arrival $hold_buffers $slack]
}

set out [open $::env(PORT_HOLD_REPORT) w]
puts $out "port\tendpoint\tclock_gap\tskew\tderate\tcommon_derate\trequired\tarrival\thold_buffers\tslack"
foreach row $rows {
  puts $out [join [lmap value $row {expr {[string is double -strict $value] ? [format %.1f $value] : $value}}] "\t"]
}
close $out

# summary
foreach column {2 3 4 5 6 7 8 9} name {clock_gap skew derate common_derate required arrival hold_buffers slack} {
  set values [lmap row $rows {lindex $row $column}]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "%-14s mean %7.1f  min %7.1f  max %7.1f ps" $name [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts "[llength $rows] ports from [get_full_name [get_pins $reference_pin]], early arrival [format %.1f $reference_early] ps"
