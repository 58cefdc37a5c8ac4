# slv_tile scan enable tree, built on the final global placement
source [file join [file dirname [info script]] ../common/scan_stitch.tcl]
buffer_scan_enable

# The new buffers, and those that placement put at the ports, need supplies.
global_connect
