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

# branch balance
# The slices' registers must see the clock when the top's do, so each pin is
# due at the mean register latency less the view's insertion, at the slow
# corner. A branch that is early gets delay buffers ahead of its root. A
# branch that is late delays the top's own tree the same way, at its root.
proc top_mean_register_latency {{clock clk}} {
  set values {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend values [dict get $corners slow]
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
# pclk entry bring the mean pclk register latency to the clk registers' at
# the slow corner; the APB port budgets follow the tree's mean arrival.
set pclk_net [[$block findBTerm pclk] getNet]
set pclk_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
# The first buffer measures one buffer's delay; later rounds add three
# quarters of what the remaining gap takes, since a buffer that drives
# another is slower than the first, which drives the tree (all 24 at once
# overshot by 56 ps).
set gap_before ""
set per_buffer 0.0
set added 0
set count 1
for {set round 0} {$round < 20} {incr round} {
  set gap [expr {[top_mean_register_latency clk] - [top_mean_register_latency pclk]}]
  if {$gap_before ne ""} {
    set per_buffer [expr {($gap_before - $gap) / $count}]
  }
  utl::info FLW 946 [format "Clock tree: pclk registers %+.1f ps from the clk registers' mean, %d delay buffers" \
    [expr {-$gap}] $added]
  if {$gap <= 0 || ($per_buffer > 0 && $gap <= $per_buffer / 2)} {
    break
  }
  set count [expr {$per_buffer > 0 ? max(1, int(0.75 * $gap / $per_buffer)) : 1}]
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
  set gap_before $gap
}
if {$round == 20} {
  error "cts_post: pclk not balanced to clk after 20 rounds"
}

# slice reset launch
# Synthesis merges the equal reset registers of tdi_top_reset (the core's and
# the four slices') into one, which then drives all four slices' rst_n pins,
# 200 um apart. The slice views want rst_n 323 ps ahead of their clock pin,
# and the path missed by 62 ps (top-cts-2) and 77 ps (with the pclk delay)
# at SS. That register takes its clock from a net higher up its tree, the
# lowest whose arrival lies at least top_reset_skew ahead of its own; its
# other paths go to the top's own synchronous resets, a full cycle away.
set ::top_reset_skew 90.0

proc top_slow_arrival {pin_name} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  if {![dict exists $arrival clk]} { error "cts_post: no clk arrival at $pin_name" }
  return [sta::time_sta_ui [dict get $arrival clk slow]]
}

proc top_iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set reset_flops {}
foreach slice $::top_slice_clocks {
  set net [[[$block findInst $slice] findITerm rst_n] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "cts_post: $slice/rst_n traces back to an undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      if {[lsearch -exact $reset_flops $inst] < 0} {
        lappend reset_flops $inst
      }
      break
    }
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      error "cts_post: $slice/rst_n is driven by [$inst getName] ([$master getName]), neither a register nor a buffer"
    }
    set net [[$inst findITerm A] getNet]
  }
}
if {![llength $reset_flops]} {
  error "cts_post: no register drives the slices' rst_n"
}
foreach flop $reset_flops {
  set clock_pin [$flop findITerm CLK]
  set own [top_slow_arrival [top_iterm_name $clock_pin]]
  set net [$clock_pin getNet]
  set chosen ""
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    set upper_driver [$net getFirstOutput]
    if {$upper_driver eq "NULL"} {
      break
    }
    if {[top_slow_arrival [top_iterm_name $upper_driver]] <= $own - $::top_reset_skew} {
      set chosen $net
      break
    }
  }
  if {$chosen eq ""} {
    error "cts_post: no clock net $::top_reset_skew ps ahead of [$flop getName]"
  }
  $clock_pin disconnect
  $clock_pin connect $chosen
  estimate_parasitics -placement
  utl::info FLW 947 [format "Clock tree: %s from %s, %.1f ps at SS, was %.1f ps" [$flop getName] [$chosen getName] \
    [top_slow_arrival [top_iterm_name $clock_pin]] $own]
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  utl::info FLW 944 [format "After tree repair, %s corner: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
