# Scan flops in place of the top's plain flops, ahead of placement and sizing
source [file join [file dirname [info script]] .. common scan.tcl]

# The reset synchronizers use flops with an asynchronous clear, which have no
# scan twin, so they stay off the chains.
scan_swap_flops scan_en
