# Wire values of the kit, with the clock tree on M5
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit's clock figure is 51 ohm/um, well above what the tree sees on M5.
set_wire_rc -clock -layer M5
