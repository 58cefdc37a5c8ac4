# Port budgets against the built tree, then timing repair

# The SDC was read before the tree, when the port delays could not name the
# registers' mean clock arrival. Read it again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

# The tree was built with the clock's own wire values, so the estimates go
# back to the layout tool's settings before repair.
if {[info exists ::env(LAYOUT_SETTINGS_TCL)] && $::env(LAYOUT_SETTINGS_TCL) ne ""} {
  source $::env(LAYOUT_SETTINGS_TCL)
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
