# Top pins: ingress west at the channel mouth, LDPC north and control south at the spine
source [file join [file dirname [info script]] outline.tcl]

set outline [top_outline]
set slice_h [dict get $outline slice_h]
set north_y [dict get $outline north_y]
set spine_lx [dict get $outline spine_lx]
set spine_ux [dict get $outline spine_ux]

proc top_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [get_ports $pattern]] {
      lappend names [get_name $port]
    }
  }
  return $names
}

proc top_pin_segment {edge low high patterns} {
  set names [top_ports $patterns]
  set_io_pin_constraint -pin_names $names -region $edge:[format %.3f $low]-[format %.3f $high]
}

# ingress, one quarter of the channel mouth per slice, north slices on top
set quarter [expr {($north_y - $slice_h) / 4.0}]
set slot 0
foreach slice {1 3 2 0} {
  set low [expr {$slice_h + $slot * $quarter}]
  top_pin_segment left $low [expr {$low + $quarter}] [list in${slice}_valid in${slice}_ready in${slice}_tag* in${slice}_data*]
  incr slot
}

# LDPC ports, port 0 west of the spine centre
set middle [expr {($spine_lx + $spine_ux) / 2.0}]
top_pin_segment top $spine_lx $middle {ldpc0_valid ldpc0_ready ldpc0_tag* ldpc0_data*}
top_pin_segment top $middle $spine_ux {ldpc1_valid ldpc1_ready ldpc1_tag* ldpc1_data*}

# APB west, clocks and resets in the middle, scan east
set spine [expr {$spine_ux - $spine_lx}]
set apb_end [expr {$spine_lx + 0.43 * $spine}]
set clock_end [expr {$spine_lx + 0.57 * $spine}]
top_pin_segment bottom $spine_lx $apb_end {apb_*}
top_pin_segment bottom $apb_end $clock_end {clk pclk rst_n presetn}
top_pin_segment bottom $clock_end $spine_ux {scan_en scan_mode scan_in* scan_out*}

# Pins may stand on neighbouring tracks, because the west mouth carries 268
# pins in under 12 um.
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks -corner_avoidance 0

