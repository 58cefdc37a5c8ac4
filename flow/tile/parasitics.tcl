# Wire values of the kit, with the clock tree on M5
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit's clock figure is 51 ohm/um, well above what the tree sees on M5.
set_wire_rc -clock -layer M5

# settings of the layout tool itself, estimates among them
if {[info exists ::env(LAYOUT_SETTINGS_TCL)] && $::env(LAYOUT_SETTINGS_TCL) ne ""} {
  source $::env(LAYOUT_SETTINGS_TCL)
}
