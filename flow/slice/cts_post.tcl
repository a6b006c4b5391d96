# SRAM clock pins back on the tree, then port budgets and repair against the built tree

source [file join [file dirname [info script]] clock_tree.tcl]
set block [ord::get_db_block]

# Port budgets follow the tree's mean arrival once it is built
set ::clock_tree_built 1
set ::env(SDC_MODE) flow
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

# Clock arrival at a pin in ps, averaged over the corners, midway between early and late.
# The slack query brings the timer's arrivals up to date first.
proc slice_arrival {pin_name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk]} {
    error "cts_post: no clock arrival at $pin_name"
  }
  set values [dict values [dict get $arrivals clk]]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
}

proc slice_distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}]
}

# SRAM clocks
# Each SRAM runs on clk_root, ungated, but sits among its collar's flops, which hang on the
# write, read and BIST gates' trees, while clk_root's own registers lie 40 to 150 um away.
# So each SRAM gets a BUFx8 beside its clock pin, fed from the net of clk_root's tree whose
# arrival, plus the wire to that buffer, comes nearest to the arrival at the nearest flop.
# The wire is first estimated as M5 (19.3 ohm/um, 0.172 fF/um) from a BUFx12 (450 ohm) and
# the buffer as 20 ps. The taps then share drivers and long wires, so the estimate is
# corrected by each SRAM's measured error and the taps are chosen again, three times.
set candidates {}
foreach entry $::slice_sram_clocks {
  lassign $entry name net_name
  foreach net [slice_tree_nets [$block findNet $net_name]] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [lsearch -exact $candidates $driver] < 0} {
      lappend candidates $driver
    }
  }
}

set leaf_pins {}
foreach gated {clk_write clk_read clk_bist} {
  foreach net [slice_tree_nets [$block findNet $gated]] {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
        lappend leaf_pins $iterm
        break
      }
    }
  }
}

# One buffer for each SRAM, just outside its halo in the bank channel
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {int($::env(SLICE_MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set srams {}
set index 0
foreach entry $::slice_sram_clocks {
  lassign $entry name net_name
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]

  set nearest ""
  foreach leaf $leaf_pins {
    set distance [slice_distance $leaf $pin]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$sram getBBox]
  if {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])} {
    set x [expr {[$box xMax] + $halo + $site_width}]
  } else {
    set x [expr {[$box xMin] - $halo - $site_width - [$buffer_master getWidth]}]
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend srams [list $name $buffer $nearest]
  set correction($name) 0.0
  incr index
}

# Taps by estimate, then corrected by measurement
# The root gate's own output carries no clock tag of the timer's, so taps start below it.
# Taps that share a driver move each other, so the rounds need not converge: each SRAM keeps
# the tap that measured nearest its target in any round (slice-cts-5 ended three SRAMs 95 to
# 109 ps late after its last round, and hold repair ran out of buffers).
set rounds 6
for {set round 0} {$round <= $rounds} {incr round} {
  set tap_arrival [dict create]
  foreach driver $candidates {
    if {![catch {slice_arrival [slice_iterm_name $driver]} arrival]} {
      dict set tap_arrival $driver $arrival
    }
  }

  foreach entry $srams {
    lassign $entry name buffer nearest
    set input [$buffer findITerm A]
    set target [slice_arrival [slice_iterm_name $nearest]]
    if {$round > 0} {
      set measured [slice_arrival [slice_iterm_name [[$block findInst $name] findITerm clk]]]
      set correction($name) [expr {$correction($name) + $measured - $estimate($name)}]
      utl::info FLW 922 [format "Clock tree: round %d, %s at %.1f ps against %.1f ps" \
        $round $name $measured $target]
      if {![info exists best_error($name)] || abs($measured - $target) < $best_error($name)} {
        set best_error($name) [expr {abs($measured - $target)}]
        set best_net($name) [$input getNet]
      }
      if {$round == $rounds} {
        continue
      }
    }
    set best ""
    foreach driver [dict keys $tap_arrival] {
      set length [slice_distance $driver $input]
      set wire [expr {0.5 * 0.0193 * 0.172 * $length * $length + 0.45 * 0.172 * $length}]
      set value [expr {[dict get $tap_arrival $driver] + $wire + 20.0 + $correction($name)}]
      if {$best eq "" || abs($value - $target) < abs($best_value - $target)} {
        set best $driver
        set best_value $value
      }
    }
    set estimate($name) $best_value
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [$best getNet]
  }
  if {$round < $rounds} {
    estimate_parasitics -placement
  }
}

# Each SRAM back on its best tap
foreach entry $srams {
  lassign $entry name buffer nearest
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $best_net($name)
}
estimate_parasitics -placement
foreach entry $srams {
  lassign $entry name buffer nearest
  utl::info FLW 921 [format "Clock tree: %s on %s through %s, at %.1f ps against %.1f ps" $name \
    [[[$buffer findITerm A] getNet] getName] [$buffer getName] \
    [slice_arrival [slice_iterm_name [[$block findInst $name] findITerm clk]]] \
    [slice_arrival [slice_iterm_name $nearest]]]
}
global_connect
estimate_parasitics -placement

# Hold repair on this tree takes close to a fifth of the instances, the resizer's default cap.
# On 17c54f5 it stopped at 8,129 buffers (RSZ-0060) with 871 ps of hold still open.
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
