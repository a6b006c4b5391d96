# Top scan chains: four loops up and down the spine, the pclk flops ahead of a lockup latch
source [file join [file dirname [info script]] .. common scan.tcl]

set top_scan_chains 4
set top_scan_max_length 950
set top_scan_first_port 32

# The port that clocks a register, through buffers, inverters and clock gates
proc top_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set gate_clock [$driver findITerm CLK]
    if {$gate_clock ne "NULL"} {
      set net [$gate_clock getNet]
      continue
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  error "scan stitch: no clock port found for [$inst getName]"
}

# A synchronizer's first stage may sit inside a chain, where scan_en holds its
# fanout, but never at the end of a segment, where its output would reach a
# port or the lockup latch directly.
proc top_first_stage {inst} {
  return [string match "*.meta*" [$inst getName]]
}

proc top_segment_end_clean {segment} {
  set last [expr {[llength $segment] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![top_first_stage [lindex $segment $index]]} {
      set flop [lindex $segment $index]
      return [concat [lreplace $segment $index $index] [list $flop]]
    }
  }
  error "scan stitch: a segment holds synchronizer first stages only"
}

# A loop through a vertical strip: north along its west half, south along its
# east half, so that both ends lie at the scan pins on the south edge.
proc top_loop_order {flops} {
  set placed {}
  foreach flop $flops {
    lassign [scan_center $flop] x y
    lappend placed [list $flop $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set north [lsort -integer -increasing -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  set order {}
  foreach entry [concat $north $south] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# A buffer at a scan port, as at every other port, placed at the pin. For an
# input it drives the pin's loads, for an output it drives the pin alone.
proc top_port_buffer {port direction} {
  set block [ord::get_db_block]
  set name "[$port getName]_buffer"
  regsub -all {[][]} $name {_} name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  set outer [$port getNet]
  set inner [odb::dbNet_create $block "${name}_net"]
  if {$direction eq "input"} {
    foreach iterm [$outer getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    $port disconnect
    $port connect $inner
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  }
}

proc top_connect {from_net cell pin} {
  set iterm [$cell findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $from_net
}

proc top_output_net {cell pin} {
  set iterm [$cell findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$cell getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

set block [ord::get_db_block]

# domains
set core_flops {}
set apb_flops {}
foreach flop [scan_flops] {
  switch [top_clock_port $flop] {
    clk {lappend core_flops $flop}
    pclk {lappend apb_flops $flop}
    default {error "scan stitch: [$flop getName] is clocked by neither clk nor pclk"}
  }
}
set total [expr {[llength $core_flops] + [llength $apb_flops]}]
if {$total > $top_scan_chains * $top_scan_max_length} {
  error "scan stitch: $total flops do not fit $top_scan_chains chains of $top_scan_max_length"
}

# Equal chains, the last one with the pclk flops in place of some clk flops
set per_chain [expr {($total + $top_scan_chains - 1) / $top_scan_chains}]
set core_last [expr {[llength $core_flops] - ($top_scan_chains - 1) * $per_chain}]
if {$core_last < 1} {
  error "scan stitch: the pclk flops leave no core flop for the last chain"
}
set core_sorted {}
foreach flop $core_flops {
  lassign [scan_center $flop] x y
  lappend core_sorted [list $flop $x]
}
set core_sorted [lsort -integer -index 1 $core_sorted]

set start 0
for {set chain 0} {$chain < $top_scan_chains} {incr chain} {
  set count [expr {$chain < $top_scan_chains - 1 ? $per_chain : $core_last}]
  set strip {}
  foreach entry [lrange $core_sorted $start [expr {$start + $count - 1}]] {
    lappend strip [lindex $entry 0]
  }
  incr start $count

  set port [expr {$top_scan_first_port + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $net
  }
  set length 0

  # The last chain starts with the pclk flops. The lockup latch after them
  # holds their last bit through the high phase of pclk, so the clk flops
  # behind it see no race whatever the skew between the two trees, and the
  # chain ends on a clk flop like the others.
  if {$chain == $top_scan_chains - 1 && [llength $apb_flops] > 0} {
    set apb_segment [top_segment_end_clean [top_loop_order $apb_flops]]
    foreach flop $apb_segment {
      top_connect $net $flop SI
      set net [top_output_net $flop QN]
    }
    set last [lindex $apb_segment end]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_lockup_pclk]
    lassign [scan_center $last] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    top_connect $net $latch D
    top_connect [[$last findITerm CLK] getNet] $latch CLK
    set net [top_output_net $latch Q]
    set length [llength $apb_segment]
    utl::info FLW 911 "Scan chain $port: $length pclk flops ahead of lockup latch [$latch getName]."
  }

  set segment [top_segment_end_clean [top_loop_order $strip]]
  foreach flop $segment {
    top_connect $net $flop SI
    set net [top_output_net $flop QN]
  }
  incr length [llength $segment]

  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set old [$scan_out getNet]
  if {$old ne $net} {
    $scan_out disconnect
    $scan_out connect $net
    scan_remove_dead_drivers $old
  }
  top_port_buffer $scan_in input
  top_port_buffer $scan_out output
  utl::info FLW 910 "Scan chain $port: $length flops."
}

global_connect
