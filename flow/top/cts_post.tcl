# Descriptor SRAMs back on the register tree, then port budgets and repair against the built tree

set block [ord::get_db_block]

# Leaf nets of a clock net's tree: nets that reach flop clock pins through the tree's buffers
proc top_clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
        incr flops
      } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$flops > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc top_clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

# Each SRAM gets a clock buffer of its own beside its clock pin, driven from
# the net one stage above the register leaf whose driver lies nearest to it,
# so that it sits at the level of that leaf's flops. Hung on the leaf itself,
# two SRAMs and 13 flops shared one BUFx8 (top-cts-2): the leaf's clock slew
# reached 287 ps at SS, its flops' latency 752 ps against a mean of 636, and
# the SRAMs' clocks came 32 to 86 ps after the mean.
set sram_index 0
foreach entry $::top_sram_clocks {
  lassign $entry name net_name
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [top_clock_leaves [$block findNet $net_name]] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts_post: no register leaf of $net_name for $name"
  }
  set feed [[[$best getFirstOutput] getInst] findITerm A]
  if {$feed eq "NULL" || [$feed getNet] eq "NULL"} {
    error "cts_post: the driver of [$best getName] has no input net for $name"
  }
  set feed_net [$feed getNet]
  set buffer_net [top_clock_buffer clkbuf_sram_$sram_index BUFx4_ASAP7_75t_L \
    [expr {$pin_x - 2 * [$block getDbUnitsPerMicron]}] $pin_y $feed_net]
  $pin connect $buffer_net
  utl::info FLW 943 [format "Clock tree: %s on its own buffer from %s, leaf driver %.1f um away" $name \
    [$feed_net getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  incr sram_index
}

# slice branch
# The four slice clock pins face the spine at y = 92 um (south) and 290 um
# (north). A root beside the clk pin drives a trunk up the spine's middle to
# the channel mouth, which splits north and south to a buffer between each
# pair of pins, so that every pin sees the same stages and wire.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc top_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}


# A buffer at the clk pin takes every load off the pin, so that the pin's
# driver sees one input, and both the register tree and the slice branch
# start from it.
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set spine_x [$port_box xCenter]
set entry_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend entry_loads $iterm
  }
}
set entry_net [top_clock_buffer clkbuf_entry BUFx12_ASAP7_75t_L $spine_x [expr {[$core yMin] + $dbu}] $port_net]
foreach iterm $entry_loads {
  $iterm disconnect
  $iterm connect $entry_net
}

set pins {}
foreach name $::top_slice_clocks {
  lappend pins [[$block findInst $name] findITerm clk]
}
set south_y 0
set north_y 0
foreach pin $pins {
  lassign [top_pin_xy $pin] x y
  if {$y < [$core yCenter]} {
    set south_y $y
  } else {
    set north_y $y
  }
}
set mouth_y [expr {($south_y + $north_y) / 2}]

set root_net [top_clock_buffer clkbuf_slices_root BUFx12_ASAP7_75t_L $spine_x [expr {[$core yMin] + 2 * $dbu}] $entry_net]
set trunk_net [top_clock_buffer clkbuf_slices_trunk BUFx12_ASAP7_75t_L $spine_x [expr {$mouth_y / 2}] $root_net]
set mouth_net [top_clock_buffer clkbuf_slices_mouth BUFx12_ASAP7_75t_L $spine_x $mouth_y $trunk_net]
set south_net [top_clock_buffer clkbuf_slices_south BUFx8_ASAP7_75t_L $spine_x $south_y $mouth_net]
set north_net [top_clock_buffer clkbuf_slices_north BUFx8_ASAP7_75t_L $spine_x $north_y $mouth_net]
foreach pin $pins {
  lassign [top_pin_xy $pin] x y
  $pin connect [expr {$y < [$core yCenter] ? $south_net : $north_net}]
}

# Port budgets follow the tree's mean arrival once it is built. The flow's
# mode leaves scan_en free, so shift paths get hold repair too.
set ::clock_tree_built 1
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# far register sinks
# The tree builder hangs flops straight on its level-3 nets, some 50 to 68 um
# from their buffer. In top-final-3 the APB synchronizers' clock pins
# (u_apb.u_sync_clk) saw 82.9 ps of slew at TT against 60 allowed, and
# arrived 37 ps after the tree's mean at FF, which cost shift hold at the
# crossing. Flops farther than top_far_sink from their driver get a buffer
# beside them, one for each group within top_far_group of each other, fed
# from the net one stage up, so that they keep the level of their
# neighbours. The gated branches are left as the tree builder made them.
set ::top_far_sink [expr {45 * $dbu}]
set ::top_far_group [expr {25 * $dbu}]
set far_index 0
foreach net [concat [top_clock_leaves $entry_net] [top_clock_leaves [[$block findBTerm pclk] getNet]]] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set feed [[$driver getInst] findITerm A]
  if {$feed eq "NULL" || [$feed getNet] eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $::top_far_sink} {
      lappend far [list $x $y $iterm]
    }
  }
  while {[llength $far]} {
    lassign [lindex $far 0] seed_x seed_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $::top_far_group} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 0]}]
      set sum_y [expr {$sum_y + [lindex $entry 1]}]
    }
    set count [llength $group]
    set group_net [top_clock_buffer clkbuf_far_$far_index BUFx4_ASAP7_75t_L \
      [expr {$sum_x / $count}] [expr {$sum_y / $count}] [$feed getNet]]
    foreach entry $group {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $group_net
    }
    utl::info FLW 948 [format "Clock tree: %d flops of %s on their own buffer from %s" $count \
      [$net getName] [[$feed getNet] getName]]
    incr far_index
  }
}
estimate_parasitics -placement

# branch balance
# The slices' registers must see the clock when the top's do, so each pin is
# due at the mean register latency less the view's insertion, at the slow
# corner. A branch that is early gets delay buffers ahead of its root. A
# branch that is late delays the top's own tree the same way, at its root.
proc top_mean_register_latency {{clock clk} {corner slow}} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend values [dict get $corners $corner]
  }
  return [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

proc top_mean_pin_arrival {names} {
  set total 0.0
  foreach name $names {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name/clk] vertices] 0] rise 1]
    set total [expr {$total + [dict get $arrival clk slow]}]
  }
  return [sta::time_sta_ui [expr {$total / [llength $names]}]]
}

# One buffer in front of the given loads of a net
proc top_delay_ahead {net loads name x y} {
  set out [top_clock_buffer $name BUFx4_ASAP7_75t_L $x $y $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
}

set slice_root [[$block findInst clkbuf_slices_root] findITerm A]
set delay_y [expr {[$core yMin] + 3 * $dbu}]
set gap_before ""
set step 0.0
for {set round 0} {$round < 40} {incr round} {
  set target [expr {[top_mean_register_latency] - $::top_slice_insertion}]
  set arrival [top_mean_pin_arrival $::top_slice_clocks]
  set gap [expr {$target - $arrival}]
  if {$gap_before ne ""} {
    set step [expr {abs($gap_before - $gap)}]
  }
  utl::info FLW 945 [format "Clock tree: slice pins at %.1f ps, due at %.1f ps (%+.1f ps)" $arrival $target $gap]
  if {$step > 0 && abs($gap) <= $step / 2} {
    break
  }
  if {$gap > 0} {
    top_delay_ahead [$slice_root getNet] [list $slice_root] clkbuf_slices_delay_$round $spine_x $delay_y
  } else {
    set loads {}
    foreach iterm [$entry_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clkbuf_slices_root"} {
        lappend loads $iterm
      }
    }
    top_delay_ahead $entry_net $loads clkbuf_registers_delay_$round $spine_x $delay_y
  }
  estimate_parasitics -placement
  set gap_before $gap
}

# pclk balance
# In shift the test controller drives clk and pclk from one shift clock, and
# the SDC times the two domains together there. The pclk tree (97 registers,
# 87 ps in top-cts-2) is far shorter than the core tree, whose registers wait
# for the slices' insertion, so pclk registers reached the clk synchronizers'
# first stages 519 ps (SS) before their capture edge. Delay buffers at the
# pclk entry bring the mean pclk register latency up to the clk registers'.
# The chain shrinks more from SS to FF than the wire-heavy clk tree, so a
# chain balanced at SS left pclk 11 ps early at FF in top-final-3. The gap is
# therefore taken at the corner where pclk is earliest, in slow-corner
# buffers, and the chain grows until that gap is under half a buffer.
set pclk_net [[$block findBTerm pclk] getNet]
set pclk_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
proc top_pclk_gaps {} {
  set gaps {}
  foreach corner {slow fast} {
    dict set gaps $corner [expr {[top_mean_register_latency clk $corner] - [top_mean_register_latency pclk $corner]}]
  }
  return $gaps
}
# The first buffer measures one buffer's delay at each corner; later rounds
# add three quarters of what the remaining gap takes, since a buffer that
# drives another is slower than the first, which drives the tree (all 24 at
# once overshot by 56 ps).
set gaps_before ""
set per_buffer {slow 0.0 fast 0.0}
set added 0
set count 1
for {set round 0} {$round < 20} {incr round} {
  set gaps [top_pclk_gaps]
  if {$gaps_before ne ""} {
    foreach corner {slow fast} {
      dict set per_buffer $corner [expr {([dict get $gaps_before $corner] - [dict get $gaps $corner]) / $count}]
    }
  }
  utl::info FLW 946 [format "Clock tree: pclk registers %+.1f ps (SS) and %+.1f ps (FF) from the clk registers' mean, %d delay buffers" \
    [expr {-[dict get $gaps slow]}] [expr {-[dict get $gaps fast]}] $added]
  set gap [dict get $gaps slow]
  if {[dict get $per_buffer fast] > 0} {
    set gap [expr {max($gap, [dict get $gaps fast] * [dict get $per_buffer slow] / [dict get $per_buffer fast])}]
  }
  set step [dict get $per_buffer slow]
  if {$gap <= 0 || ($step > 0 && $gap <= $step / 2)} {
    break
  }
  set count [expr {$step > 0 ? max(1, int(0.75 * $gap / $step)) : 1}]
  for {set i 0} {$i < $count} {incr i} {
    set loads {}
    foreach iterm [$pclk_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    top_delay_ahead $pclk_net $loads clkbuf_pclk_delay_$added [$pclk_box xCenter] [expr {[$core yMin] + 3 * $dbu}]
    incr added
  }
  estimate_parasitics -placement
  set gaps_before $gaps
}
if {$round == 20} {
  error "cts_post: pclk not balanced to clk after 20 rounds"
}

# The crossings' hold check, as shift times it
# The flow's mode drops it with func's crossing exceptions. What the balance
# leaves at the synchronizers' first stages is repaired here at both corners,
# before routing.
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  utl::info FLW 944 [format "After tree repair, %s corner: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
