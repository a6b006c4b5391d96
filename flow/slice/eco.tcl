# One ECO round on the routed slice, run through ORFS's 'run' target

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLICE_ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extracted parasitics, as at sign-off
# The kit has one set of extraction rules, and its LEF gives the cuts no resistance, so they
# take the values of the platform's estimate.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(SLICE_ECO_OUTPUT).spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Port budgets against the built tree, with the SPEF read again after the SDC's arrival query
set ::clock_tree_built 1
set ::env(SDC_MODE) flow
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Nets of a clock tree below a root, through its buffers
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

proc slice_sta_pin {iterm} {
  return [sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# Arrival at a pin in ps, one value a corner, midway between early and late
proc slice_arrivals {iterm} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [[slice_sta_pin $iterm] vertices] 0] rise]
  return [dict get $arrivals clk]
}

# Offset of the root's own flops from the mean arrival of every flop, in ps, one value a corner
proc slice_root_offsets {} {
  lassign [::clock_arrival::measure clk] clock_name clock_pins means
  set sums [dict create]
  set count 0
  foreach net [slice_tree_nets [[ord::get_db_block] findNet clk_root]] {
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} {
        continue
      }
      dict for {corner seconds} [slice_arrivals $iterm] {
        set previous [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
        dict set sums $corner [expr {$previous + $seconds - [dict get $means $corner]}]
      }
      incr count
    }
  }
  return [dict map {corner total} $sums {expr {$total / $count * 1e12}}]
}

# Delay chain of the root's own registers
# The tree builder balances clk_root's own registers against the gates' subtrees with a
# chain of delay buffers, sized from its own estimate of those subtrees. On the global-routed
# slice those registers, a tenth of all, arrived 50 ps (slow) and 29 ps (fast) after the mean,
# and every register is on a port path through rst_n, so sign-off's 50 ps port window holds
# the whole tree. Whole buffers come off the middle of the chain, as many as the smaller
# corner's offset holds.
set chain {}
foreach iterm [[$block findNet clk_root] getITerms] {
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
if {[llength $chain] < 2} {
  error "ECO: no delay chain on clk_root"
}
set offsets [slice_root_offsets]
set first [slice_arrivals [[lindex $chain 0] findITerm A]]
set last [slice_arrivals [[lindex $chain end] findITerm Y]]
set count [llength $chain]
foreach corner [dict keys $offsets] {
  set step [expr {([dict get $last $corner] - [dict get $first $corner]) / [llength $chain] * 1e12}]
  set count [expr {min($count, round([dict get $offsets $corner] / $step))}]
  utl::info FLW 950 [format "ECO: root registers %.1f ps after the mean at %s, %d delay buffers of %.1f ps" \
    [dict get $offsets $corner] $corner [llength $chain] $step]
}
set count [expr {min($count, [llength $chain] - 1)}]

global_route -start_incremental
set changed {}
set start [expr {([llength $chain] - $count) / 2}]
foreach inst [lrange $chain $start [expr {$start + $count - 1}]] {
  set name [$inst getName]
  lappend changed [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  remove_buffers $name
  if {[$block findInst $name] ne "NULL"} {
    error "ECO: $name was not removed"
  }
}
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
utl::info FLW 951 [format "ECO: %d delay buffers removed, root registers now %s ps after the mean" $count \
  [join [dict values [dict map {corner value} [slice_root_offsets] {format %.1f $value}]] " and "]]

# Repair with global-route parasitics, as at global route
# Nets that repair or legalization touch lose their wires, so that the router takes them again.
proc slice_net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]@[[$iterm getInst] getOrient]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}
set before [slice_net_state]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
set after [slice_net_state]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
utl::info FLW 953 "ECO: $rerouted nets to route again."
global_connect

# Detailed route of the changed nets, with the flow's settings
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(SLICE_ECO_ROUTE_ITERATIONS)
check_antennas
if {![design_is_routed]} {
  error "ECO: nets left unrouted"
}
write_db $::env(SLICE_ECO_OUTPUT)
