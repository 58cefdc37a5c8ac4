# One mode's constraints as the timer resolves them on the routed level

source [file join [file dirname [info script]] handoff_common.tcl]
require_env {TIMING_SDC HANDOFF_SDC HANDOFF_SLACK}
require_files $::env(TIMING_SDC)

read_level_corners
read_level_parasitics

# The port budgets count from the built tree. A set_load in the constraints
# is lost on the port nets until the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
read_spef $::env(TIMING_SPEF)

write_sdc -no_timestamp $::env(HANDOFF_SDC)

# worst slacks, for the read-back check
set record [open $::env(HANDOFF_SLACK) w]
dict for {corner checks} [worst_slacks] {
  dict for {check path} $checks {
    puts $record [format "%s %s %.4f" $corner $check [lindex $path 0]]
  }
}
close $record
puts "handoff: wrote $::env(HANDOFF_SDC)"
