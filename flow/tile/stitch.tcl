# slv_tile scan chains, stitched once the first placement has located the flops
source [file join [file dirname [info script]] ../common/scan_stitch.tcl]
stitch_scan_chains 4
