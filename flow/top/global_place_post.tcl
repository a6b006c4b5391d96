# After the top's global placement: the core reset synchronizer's place, then the scan chains
source [file join [file dirname [info script]] reset_place.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
