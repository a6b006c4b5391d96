# Die and core outline of the top
source [file join [file dirname [info script]] outline.tcl]

set outline [top_outline]
set die_w [dict get $outline die_w]
set die_h [dict get $outline die_h]

# The slices reach the die edges, and rows exist only in the spine and in the
# two channels. The core stops one row short of the north and south edges so
# that the outer rails and their vias lie inside the die.
set row 0.27
set ::env(DIE_AREA) [list 0 0 $die_w $die_h]
set ::env(CORE_AREA) [list 0 $row $die_w [expr {$die_h - $row}]]

utl::info FLW 900 "tdi_top outline [format %.3f $die_w] x [format %.3f $die_h] um, spine [format %.3f [dict get $outline spine]] um, channel [format %.3f [dict get $outline channel]] um"
