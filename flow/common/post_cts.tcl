# Port budgets against the built tree, then timing repair

# The SDC was read before the tree, when the port delays could not name the
# registers' mean clock arrival. Read it again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
