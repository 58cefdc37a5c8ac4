# Reading a routed level at the three corners of its hand-off views

source [file join [file dirname [info script]] timing_common.tcl]

set corners {slow typ fast}

# Libraries of every corner, then the netlist. SLOW_LIBS, TYP_LIBS and
# FAST_LIBS hold each corner's cells and the views of the level's macros.
proc read_level_corners {} {
  require_env {SLOW_LIBS TYP_LIBS FAST_LIBS TIMING_NETLISTS TIMING_TOP TIMING_SPEF}
  foreach corner $::corners {
    require_files $::env([string toupper $corner]_LIBS)
  }
  require_files [concat $::env(TIMING_NETLISTS) $::env(TIMING_SPEF)]

  sta::set_thread_count 4

  # The SRAM's one view serves every corner, and the tile's views of all
  # corners share one library name, so each is read again under that name.
  suppress_msg 1111 1140 1212

  define_corners {*}$::corners
  foreach corner $::corners {
    foreach library $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $library
    }
  }
  foreach netlist $::env(TIMING_NETLISTS) {
    read_verilog $netlist
  }
  if {![link_design $::env(TIMING_TOP)]} {
    error "handoff: $::env(TIMING_TOP) does not link"
  }
}

# One extraction serves every corner.
proc read_level_parasitics {} {
  read_spef $::env(TIMING_SPEF)
  set unannotated [unannotated_nets]
  if {[llength $unannotated]} {
    error "handoff: [llength $unannotated] loaded nets without parasitics, first [lindex $unannotated 0]"
  }
}

# {corner {check {slack startpoint endpoint}}}, slack in ps, worst over all path groups
proc worst_slacks {} {
  set slacks {}
  foreach corner $::corners {
    foreach {check delay} {setup max hold min} {
      set path [worst_path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1]]
      if {$path eq ""} {
        error "handoff: no $check path at $corner"
      }
      dict set slacks $corner $check [list [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $slacks
}
