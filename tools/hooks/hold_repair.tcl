# Hold repair of the top: nothing kept in hand at ends that meet the margin.
# By default the layout tool pads ends that meet hold narrowly, with wires
# taken a little worse; in the top's hold ECO that put 272 cells on a routed
# layout where 2 ends missed its margin. The margins before and after routing
# are the flow's own, each measured.
set ::hold_repair_options {-hold_missed_only}

if {[info commands ::repair_timing_helper] ne "" && [info commands ::repair_timing_helper_padded] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_padded
  proc ::repair_timing_helper {args} {
    ::repair_timing_helper_padded {*}$args {*}$::hold_repair_options
  }
}
