# Delay chain of clk_root's own registers, measured and shortened on the current parasitics

# Nets of a clock net's tree, through the tree's buffers but not through clock gates
proc slice_tree_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $current
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc slice_iterm_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Arrival at a pin, one value in seconds a corner, midway between early and late
proc slice_corner_arrivals {iterm} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin [slice_iterm_name $iterm]] vertices] 0] rise]
  return [dict get $arrivals clk]
}

# Mean offset of clk_root's own registers from the mean arrival of every register, in ps a corner
proc slice_root_offsets {} {
  lassign [::clock_arrival::measure clk] clock_name clock_pins means
  set sums [dict create]
  set count 0
  foreach net [slice_tree_nets [[ord::get_db_block] findNet clk_root]] {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
        continue
      }
      dict for {corner seconds} [slice_corner_arrivals $iterm] {
        set previous [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
        dict set sums $corner [expr {$previous + $seconds - [dict get $means $corner]}]
      }
      incr count
    }
  }
  return [dict map {corner total} $sums {expr {$total / $count * 1e12}}]
}

# The chain of delay buffers that the tree builder put between clk_root and its own registers
proc slice_root_chain {} {
  set chain {}
  foreach iterm [[[ord::get_db_block] findNet clk_root] getITerms] {
    set inst [$iterm getInst]
    while {[$iterm isInputSignal] && [string match delaybuf_* [$inst getName]]} {
      lappend chain $inst
      set next ""
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal] && [string match delaybuf_* [[$load getInst] getName]]} {
          set next $load
        }
      }
      if {$next eq ""} {
        break
      }
      set iterm $next
      set inst [$iterm getInst]
    }
    if {[llength $chain]} {
      break
    }
  }
  return $chain
}

# Whole buffers come off the middle of the chain, as many as the smaller corner's offset holds.
# Returns the nets whose pins changed.
proc slice_trim_root_chain {} {
  set block [ord::get_db_block]
  set chain [slice_root_chain]
  if {[llength $chain] < 2} {
    utl::info FLW 927 "Clock tree: no delay chain on clk_root."
    return {}
  }
  set offsets [slice_root_offsets]
  set first [slice_corner_arrivals [[lindex $chain 0] findITerm A]]
  set last [slice_corner_arrivals [[lindex $chain end] findITerm Y]]
  set count [llength $chain]
  foreach corner [dict keys $offsets] {
    set step [expr {([dict get $last $corner] - [dict get $first $corner]) / [llength $chain] * 1e12}]
    set count [expr {min($count, round([dict get $offsets $corner] / $step))}]
    utl::info FLW 925 [format "Clock tree: root registers %.1f ps after the mean at %s, %d delay buffers of %.1f ps" \
      [dict get $offsets $corner] $corner [llength $chain] $step]
  }
  set count [expr {max(0, min($count, [llength $chain] - 1))}]

  set changed {}
  set start [expr {([llength $chain] - $count) / 2}]
  foreach inst [lrange $chain $start [expr {$start + $count - 1}]] {
    set name [$inst getName]
    lappend changed [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    remove_buffers $name
    if {[$block findInst $name] ne "NULL"} {
      error "clock_tree: $name was not removed"
    }
  }
  utl::info FLW 928 "Clock tree: $count of [llength $chain] delay buffers removed from the root registers' chain."
  return $changed
}
