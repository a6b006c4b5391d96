# Top pins: ingress west at the channel mouth, LDPC north and control south at the spine
source [file join [file dirname [info script]] outline.tcl]

set outline [top_outline]
set slice_h [dict get $outline slice_h]
set north_y [dict get $outline north_y]
set spine_lx [dict get $outline spine_lx]
set spine_ux [dict get $outline spine_ux]

set block [ord::get_db_block]

# trial supply grid
# The supply grid is built after the floorplan, so the pins would not see it.
# The macros are placed here as macros.tcl will place them, the grid of
# pdn.tcl is drawn, its shapes are kept as obstacles and the grid is removed
# again. Any change of the grid moves the pins with it.
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pdn.tcl]
pdngen -dont_add_pins

proc top_obstacle {layer_name xl yl xh yh kind} {
  dict lappend ::top_obstacles $layer_name [list $xl $yl $xh $yh $kind]
}

set ::top_obstacles [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
        set kind via
      } else {
        set layers [list [$box getTechLayer]]
        set kind wire
      }
      foreach layer $layers {
        top_obstacle [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind
      }
    }
  }
}
pdngen -ripup
pdngen -reset
clear_global_connect

# macro obstructions and pins
# The slices' obstructions stop short of their outline, and pins may stand
# in that margin, so the masters' shapes are read instead of their outlines.
proc top_macro_shape {inst box} {
  set bbox [$inst getBBox]
  set xl [$box xMin]
  set xh [$box xMax]
  set yl [$box yMin]
  set yh [$box yMax]
  switch [$inst getOrient] {
    R0 {
      set rect [list [expr {[$bbox xMin] + $xl}] [expr {[$bbox yMin] + $yl}] [expr {[$bbox xMin] + $xh}] [expr {[$bbox yMin] + $yh}]]
    }
    MY {
      set rect [list [expr {[$bbox xMax] - $xh}] [expr {[$bbox yMin] + $yl}] [expr {[$bbox xMax] - $xl}] [expr {[$bbox yMin] + $yh}]]
    }
    MX {
      set rect [list [expr {[$bbox xMin] + $xl}] [expr {[$bbox yMax] - $yh}] [expr {[$bbox xMin] + $xh}] [expr {[$bbox yMax] - $yl}]]
    }
    R180 {
      set rect [list [expr {[$bbox xMax] - $xh}] [expr {[$bbox yMax] - $yh}] [expr {[$bbox xMax] - $xl}] [expr {[$bbox yMax] - $yl}]]
    }
    default {
      error "pins: [$inst getName] has orientation [$inst getOrient]"
    }
  }
  top_obstacle [[$box getTechLayer] getName] {*}$rect macro
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
      top_macro_shape $inst $box
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          top_macro_shape $inst $box
        }
      }
    }
  }
}

# layer rules
# A pin is the layer's width wide and long enough for its minimum area. The
# end-of-line keep-out reaches sideways over the neighbouring track on M4 to
# M7 (24.25 nm against 24 nm spacing on M4, 32.25 nm against 32 nm on M6 and
# M7), so two pin ends on neighbouring tracks break it. The step between pins
# of a layer is therefore counted from the width and the larger of the
# spacing and that reach.
proc top_layer_rule {layer_name} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set width [$layer getWidth]
  set spacing [$layer getSpacing]
  set reach 0
  foreach rule [$layer getTechLayerEolKeepOutRules] {
    set reach [expr {max($reach, [$rule getSideExt])}]
  }
  set clearance [expr {max($spacing, $reach + 1)}]
  set step [expr {int(ceil(double($width + $clearance) / [$layer getPitch]))}]
  set grain [expr {2 * max(1, [$tech getManufacturingGrid])}]
  set length [expr {int(ceil([$layer getArea] * [$tech getDbUnitsPerMicron] ** 2 / $width))}]
  set length [expr {max($width, $grain * int(ceil(double($length) / $grain)))}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  return [dict create layer $layer width $width length $length clearance $clearance \
    step $step pitch [$layer getPitch] tracks $tracks]
}

# pin shape of a slot on an edge: {xl yl xh yh}
proc top_pin_rect {edge rule coordinate} {
  set die [[ord::get_db_block] getDieArea]
  set half [expr {[dict get $rule width] / 2}]
  set length [dict get $rule length]
  switch $edge {
    left {
      return [list [$die xMin] [expr {$coordinate - $half}] [expr {[$die xMin] + $length}] [expr {$coordinate + $half}]]
    }
    right {
      return [list [expr {[$die xMax] - $length}] [expr {$coordinate - $half}] [$die xMax] [expr {$coordinate + $half}]]
    }
    bottom {
      return [list [expr {$coordinate - $half}] [$die yMin] [expr {$coordinate + $half}] [expr {[$die yMin] + $length}]]
    }
    top {
      return [list [expr {$coordinate - $half}] [expr {[$die yMax] - $length}] [expr {$coordinate + $half}] [$die yMax]]
    }
  }
}

# Obstacles of a layer near an edge, each with the gap that a pin must keep
# from it. A wide shape takes the spacing table's value, and supply shapes
# keep one more track free, so that an access via on the pin still clears
# them. A strap that ends within a micron of the edge is taken to reach it:
# a pin on its track could leave the edge only by a via beside the strap's
# end (M5 at the north and south edges).
proc top_edge_obstacles {edge rule} {
  set obstacles $::top_obstacles
  set die [[ord::get_db_block] getDieArea]
  set layer [dict get $rule layer]
  set name [$layer getName]
  set escape [expr {[dict get $rule length] + [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set found {}
  if {![dict exists $obstacles $name]} {
    return $found
  }
  foreach shape [dict get $obstacles $name] {
    lassign $shape xl yl xh yh kind
    switch $edge {
      left {
        set distance [expr {$xl - [$die xMin]}]
        set stretched [list [$die xMin] $yl $xh $yh]
      }
      right {
        set distance [expr {[$die xMax] - $xh}]
        set stretched [list $xl $yl [$die xMax] $yh]
      }
      bottom {
        set distance [expr {$yl - [$die yMin]}]
        set stretched [list $xl [$die yMin] $xh $yh]
      }
      top {
        set distance [expr {[$die yMax] - $yh}]
        set stretched [list $xl $yl $xh [$die yMax]]
      }
    }
    if {$distance > $escape} {
      continue
    }
    set gap [expr {max([dict get $rule clearance], [$layer getSpacing [expr {min($xh - $xl, $yh - $yl)}]])}]
    if {$kind ne "macro"} {
      set gap [expr {$gap + [dict get $rule pitch]}]
    }
    if {$kind eq "wire"} {
      lassign $stretched xl yl xh yh
    }
    lappend found [list $xl $yl $xh $yh $gap]
  }
  return $found
}

proc top_slot_free {rect obstacles} {
  lassign $rect pxl pyl pxh pyh
  foreach obstacle $obstacles {
    lassign $obstacle xl yl xh yh gap
    set dx [expr {max($xl - $pxh, $pxl - $xh)}]
    set dy [expr {max($yl - $pyh, $pyl - $yh)}]
    if {$dx < $gap && $dy < $gap} {
      return 0
    }
  }
  return 1
}

# Free slots of the layers between low and high (database units), each layer
# packed at its own step: a list of {coordinate layer_name}.
proc top_slots {edge layer_names low high} {
  set slots {}
  foreach name $layer_names {
    set rule [top_layer_rule $name]
    set obstacles [top_edge_obstacles $edge $rule]
    set last -1000000
    set index 0
    foreach track [dict get $rule tracks] {
      if {$track >= $low && $track <= $high && $index - $last >= [dict get $rule step]
          && [top_slot_free [top_pin_rect $edge $rule $track] $obstacles]} {
        lappend slots [list $track $name]
        set last $index
      }
      incr index
    }
  }
  return [lsort -integer -index 0 $slots]
}

proc top_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [get_ports $pattern]] {
      lappend names [get_name $port]
    }
  }
  return $names
}

proc top_span {low high} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [format "%.3f-%.3f" [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

# tracks, slots and pins of each layer in a span, for the log
proc top_segment_summary {layer_names slots used low high} {
  set summary {}
  foreach name $layer_names {
    set tracks 0
    foreach track [dict get [top_layer_rule $name] tracks] {
      if {$track >= $low && $track <= $high} {
        incr tracks
      }
    }
    set offered [llength [lsearch -all -index 1 $slots $name]]
    set line "$name $tracks tracks $offered slots"
    if {[dict exists $used $name]} {
      append line " [dict get $used $name] pins"
    }
    lappend summary $line
  }
  return $summary
}

# segment
# The pins go in their given order along the edge, spread evenly over the free
# slots between low and high (microns). Where those hold too few slots, the
# span grows by half a micron on each side until they are enough.
proc top_pin_segment {edge layer_names low high names} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  if {$edge eq "left" || $edge eq "right"} {
    set limit_low [$die yMin]
    set limit_high [$die yMax]
  } else {
    set limit_low [$die xMin]
    set limit_high [$die xMax]
  }
  set low [expr {round($low * $dbu)}]
  set high [expr {round($high * $dbu)}]
  set grow [expr {round(0.5 * $dbu)}]
  while {1} {
    set slots [top_slots $edge $layer_names $low $high]
    if {[llength $slots] >= $count} {
      break
    }
    if {![info exists short]} {
      set short [top_segment_summary $layer_names $slots {} $low $high]
      utl::info FLW 906 "Pins $edge [top_span $low $high] um hold [llength $slots] slots for $count pins ([join $short {, }]), so the segment grows"
    }
    if {$low <= $limit_low && $high >= $limit_high} {
      error "pins: $count pins on the $edge edge, [llength $slots] slots"
    }
    set low [expr {max($limit_low, $low - $grow)}]
    set high [expr {min($limit_high, $high + $grow)}]
  }

  set total [llength $slots]
  set used [dict create]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int($i * double($total) / $count)}]] coordinate name
    set rule [top_layer_rule $name]
    lassign [top_pin_rect $edge $rule $coordinate] xl yl xh yh
    place_pin -pin_name [lindex $names $i] -layer $name \
      -location [list [expr {($xl + $xh) / 2.0 / $dbu}] [expr {($yl + $yh) / 2.0 / $dbu}]] \
      -pin_size [list [expr {double($xh - $xl) / $dbu}] [expr {double($yh - $yl) / $dbu}]]
    dict incr used $name
    lappend ::top_placed [lindex $names $i]
  }

  set layers [top_segment_summary $layer_names $slots $used $low $high]
  utl::info FLW 905 "Pins $edge [top_span $low $high] um: $count pins, [join $layers {, }]"
}

set ::top_placed {}

# ingress
# One quarter of the west segment per slice, south to north in the order of
# the slices' rows: 1 and 3 south of the mouth, 2 and 0 north of it.
set ingress {}
foreach slice {1 3 2 0} {
  lappend ingress {*}[top_ports [list in${slice}_valid in${slice}_ready in${slice}_tag* in${slice}_data*]]
}
top_pin_segment left {M4 M6} $slice_h $north_y $ingress

# LDPC ports, port 0 west of port 1
top_pin_segment top {M5 M7} $spine_lx $spine_ux \
  [top_ports {ldpc0_valid ldpc0_ready ldpc0_tag* ldpc0_data* ldpc1_valid ldpc1_ready ldpc1_tag* ldpc1_data*}]

# APB west, clocks and resets in the middle, scan east
top_pin_segment bottom {M5 M7} $spine_lx $spine_ux \
  [top_ports {apb_* clk pclk rst_n presetn scan_en scan_mode scan_in* scan_out*}]

# Every signal port must have found its side.
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $::top_placed [$bterm getName]] < 0} {
    error "pins: port [$bterm getName] belongs to no segment"
  }
}
