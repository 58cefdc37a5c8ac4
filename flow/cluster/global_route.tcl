# Global routing resources

# Settings that belong to the layout tool itself stay with the tools, and the
# make include names their file.
if {[info exists ::env(LAYOUT_SETTINGS_TCL)] && $::env(LAYOUT_SETTINGS_TCL) ne ""} {
  source $::env(LAYOUT_SETTINGS_TCL)
}

# M2 and M3 keep room for pin access. The spine's horizontal wires need most
# of M4 and M6, which the stock reserve of a quarter held back.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# settings of the layout tool for hold repair at global routing
if {[info exists ::env(HOLD_REPAIR_TCL)] && $::env(HOLD_REPAIR_TCL) ne ""} {
  source $::env(HOLD_REPAIR_TCL)
}
