# Scan chains stitched along the globally placed flops
source [file join [file dirname [info script]] .. common scan.tcl]

scan_stitch_by_location $::env(SLICE_SCAN_CHAINS) $::env(SLICE_SCAN_MAX_LENGTH) {scan_in[%d]} {scan_out[%d]}
