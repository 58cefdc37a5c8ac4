# Synthesis of one level: TOP OUT_DIR SDC FILE_LIST THREADS [BLACKBOX ...]
lassign $argv top out_dir sdc file_list threads
set blackboxes [lrange $argv 5 end]
file mkdir $out_dir
set_thread_count $threads

# slow corner, every threshold flavour
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach group {SEQ INVBUF SIMPLE AO OA} {
  foreach flavour {RVT LVT SLVT} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
# macro views last, since the first library sets the units
if {[info exists ::env(EXTRA_LIBERTY)]} {
  lappend libs {*}$::env(EXTRA_LIBERTY)
}
read_liberty {*}$libs

# Flops stay DFFHQNx1, so that each one has a scan twin of one size. The
# reset synchronizers alone take DFFASRHQNx1 for their asynchronous assert.
# The small and xp cells are left out to ease congestion, as the platform does.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ*
  DFFASRHQNx2* DFFASRHQNx3*
}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# registers as written, none merged, dropped or inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set list_file [open $file_list]
set files [split [string trim [read $list_file]] "\n"]
close $list_file
foreach box $blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$files
link_design $top

read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out_dir/stages

# reports and netlist
report_results
report_cell_usage
report_checks -path_count 5
write_netlist $out_dir/$top.v
write_cell_counts -netlist $out_dir/$top.v -top $top $out_dir/$top.counts
