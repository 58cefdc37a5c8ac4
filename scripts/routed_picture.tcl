# Routed layout picture from a DEF: cells and signal wires, or with
# PICTURE_GRID_LAYERS the power grid on those layers alone

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Without a window, save_image starts from the default controls and takes
# only the options given to it, so every setting goes there.
set options {}
if {[info exists ::env(PICTURE_GRID_LAYERS)] && $::env(PICTURE_GRID_LAYERS) ne ""} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      set name [$layer getName]
      lappend options -display_option [list Layers/$name [expr {$name in $::env(PICTURE_GRID_LAYERS)}]]
    }
  }
  foreach control {Nets/Signal Nets/Clock Instances/StdCells/* Instances/Physical/* Blockages/*} {
    lappend options -display_option [list $control false]
  }
} else {
  foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
  }
}

save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)
