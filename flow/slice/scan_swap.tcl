# Scan flops in place of the plain flops, ahead of placement and sizing
source [file join [file dirname [info script]] .. common scan.tcl]

scan_swap_flops scan_en
