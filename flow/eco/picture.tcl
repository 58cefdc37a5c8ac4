# ECO layout picture from a DEF, and the outlines of the ECO's new cells in
# the picture's pixels, which the caller draws over it

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set options {}
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}

# The whole layout, then by default the top's west logic around the core
# registers and sequencer. A tile takes a finer resolution and no detail.
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
set detail {0.04 0 40 70 130}
if {[info exists ::env(PICTURE_DETAIL)]} {
  set detail $::env(PICTURE_DETAIL)
}
set die [$block getDieArea]
set views [list $::env(PICTURE_FILE) $resolution [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
if {$detail ne ""} {
  lappend views [file rootname $::env(PICTURE_FILE)]_west.png {*}$detail
}

foreach {file resolution x0 y0 x1 y1} $views {
  save_image -resolution $resolution -area [list $x0 $y0 $x1 $y1] {*}$options $file
  set marks [open [file rootname $file].draw w]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $::env(PICTURE_MARK) $name] && ![string match $::env(PICTURE_MARK_ALSO) $name]} continue
    set box [$inst getBBox]
    set left [expr {([$box xMin] / double($dbu) - $x0) / $resolution}]
    set right [expr {([$box xMax] / double($dbu) - $x0) / $resolution}]
    set top [expr {($y1 - [$box yMax] / double($dbu)) / $resolution}]
    set bottom [expr {($y1 - [$box yMin] / double($dbu)) / $resolution}]
    puts $marks [format "rectangle %.0f,%.0f %.0f,%.0f" $left $top [expr {max($right, $left + 2)}] [expr {max($bottom, $top + 2)}]]
    incr count
  }
  close $marks
  puts "picture: $count new cells marked in $file"
}
