# Repeaters on long wires into slice inputs, sourced by both ECO rounds
# (eco.tcl, eco_hold.tcl) with the top's extracted parasitics and SDC loaded
#
# A slice input is timed against the slice's view, whose setup time takes
# most of the cycle, so the paths from the top's registers into the slices
# have little room. After the final route the flow only swaps the Vt of cells
# (eco_vt.tcl), which speeds up a cell but not the wire that it drives. The
# top's logic lies in the central channel between the slices, with the four
# SRAMs in its middle, and a stage on such a path may drive a wire of 100 um
# or more along the channel on the low metals, whose delay and far-end slew
# grow with the square of its length. Each net on the chain into a slice
# input (back through buffers and inverters to the first other cell; the
# nets of the top's ports, which the ECO keeps as routed, end the chain)
# whose driver lies more than top_long_wire um from a chain sink, on a path
# with less than top_long_wire_slack ps of setup at the slow corner, gets a
# repeater halfway along the wire to those sinks, and each half again until
# no segment is longer than top_long_wire um. Chain sinks of one net within
# top_long_wire um of each other share a repeater. The caller legalizes the
# new cells; a net made here has no extracted wire until the top is routed
# and extracted again.

set ::top_long_wire 80.0
set ::top_long_wire_slack 60.0
set ::top_repeater_master BUFx6f_ASAP7_75t_L

proc top_in_block {x y} {
  set margin [[ord::get_db_block] getDbUnitsPerMicron]
  foreach box $::top_blocks {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 1
    }
  }
  return 0
}

# The point nearest to halfway between two pins that is clear of the blocks
# and inside the core: the SRAMs in the central channel leave lanes of a few
# um beside them, and a step across the channel lengthens a wire along it by
# twice the step at most.
proc top_halfway {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set mid_x [expr {($x0 + $x1) / 2}]
  set mid_y [expr {($y0 + $y1) / 2}]
  for {set step 0} {$step <= 30} {incr step} {
    foreach {dx dy} [list $step 0 -$step 0 0 $step 0 -$step] {
      set x [expr {$mid_x + $dx * $dbu}]
      set y [expr {$mid_y + $dy * $dbu}]
      if {![top_in_block $x $y] && [$core xMin] <= $x && $x < [$core xMax] - 2 * $dbu
          && [$core yMin] <= $y && $y < [$core yMax] - $dbu} {
        return [list $x $y]
      }
    }
  }
  return ""
}

proc top_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc top_pin_distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Splits the long wires and returns the number of repeaters, named
# PREFIX_N with output nets PREFIX_N_out.
proc top_split_long_wires {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::top_blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::top_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set master [[ord::get_db] findMaster $::top_repeater_master]
  if {$master eq "NULL"} {
    error "long_wires.tcl: no master $::top_repeater_master"
  }
  set limit [expr {round($::top_long_wire * $dbu)}]

  # the chains: for each long net, its chain sinks beyond the limit
  set chain_sinks [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tdi_slice"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set slack [get_property [get_pins $pin] slack_max]
      if {![string is double -strict $slack]} {
        error "long_wires.tcl: no setup slack at $pin ($slack)"
      }
      if {$slack >= $::top_long_wire_slack} {
        continue
      }
      set sink $iterm
      for {set hop 0} {$hop < 8} {incr hop} {
        set net [$sink getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} {
          break
        }
        set driver [top_net_driver $net]
        if {$driver eq ""} {
          break
        }
        if {[top_pin_distance $driver $sink] > $limit} {
          dict set chain_sinks [$net getName] [$sink getId] $sink
        }
        if {![regexp {^(BUF|INV)x} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set sink [[$driver getInst] findITerm A]
      }
    }
  }

  # groups of nearby sinks, each to get a repeater
  set work {}
  dict for {name sinks} $chain_sinks {
    set net [$block findNet $name]
    set groups {}
    foreach sink [dict values $sinks] {
      set joined 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        if {[top_pin_distance [lindex $groups $i 0] $sink] <= $limit} {
          lset groups $i end+1 $sink
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list $sink]
      }
    }
    foreach group $groups {
      lappend work [list $net [top_net_driver $net] $group 0]
    }
  }

  # halving, four levels at most
  set repeaters 0
  while {[llength $work]} {
    set work [lassign $work item]
    lassign $item net driver sinks depth
    set far 0
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      set far [expr {max($far, [top_pin_distance $driver $sink])}]
      lassign [$sink getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {$far <= $limit || $depth >= 4} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set point [top_halfway $driver_x $driver_y [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
    if {$point eq ""} {
      utl::warn FLW 959 [format "ECO: no place clear of the blocks halfway along %s (%.1f um)" \
        [$net getName] [expr {$far / double($dbu)}]]
      continue
    }
    set name ${prefix}_$repeaters
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm A] connect $net
    foreach sink $sinks {
      $sink disconnect
      $sink connect $new_net
    }
    [$inst findITerm Y] connect $new_net
    utl::info FLW 957 [format "ECO: %s on %s at (%.1f, %.1f), %.1f um from the driver to the farthest of %d sinks" \
      $name [$net getName] [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}] \
      [expr {$far / double($dbu)}] [llength $sinks]]
    incr repeaters
    lappend work [list $net $driver [list [$inst findITerm A]] [expr {$depth + 1}]]
    lappend work [list $new_net [$inst findITerm Y] $sinks [expr {$depth + 1}]]
  }
  utl::info FLW 958 [format "ECO: %d nets into slice inputs longer than %.0f um on paths under %.0f ps of setup; %d repeaters" \
    [dict size $chain_sinks] $::top_long_wire $::top_long_wire_slack $repeaters]
  return $repeaters
}
