# One ECO round on the routed top, run through ORFS's 'run' target
#
# Timing is repaired on extracted parasitics with the flow's constraints, plus
# the hold check of the clk and pclk crossings as shift times them: the flow
# drops that check with func's crossing exceptions, and the trees of the two
# clocks are balanced at the slow corner only. Changed nets are routed again.
#
# A later clock on the egress entry gates whose enable missed setup (one
# delay buffer a round, three rounds) was tried on the tree's database: the
# gates' own registers feed those enables too, so the worst setup slack went
# from -34.6 to -84.4 ps, and the step was left out.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extracted parasitics, as at sign-off
# The kit has one set of extraction rules, and its LEF gives the cuts no
# resistance, so they take the values of the platform's estimate.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(TOP_ECO_OUTPUT).spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Port budgets against the built tree, with the SPEF read again after the
# SDC's arrival query
set ::clock_tree_built 1
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# The crossings' hold check, as shift times it
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]

proc top_eco_slack {label} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 960 [format "ECO %s, %s corner: worst setup slack %.1f ps, worst hold slack %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
}
top_eco_slack "start"

# Nets whose pins changed or moved lose their wires, so that the router takes
# them again.
proc top_net_state {} {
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
set before [top_net_state]
global_route -start_incremental

# Repair with global-route parasitics, as at global route
estimate_parasitics -global_routing
repair_timing_helper
detailed_placement
check_placement -verbose
set after [top_net_state]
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
utl::info FLW 962 "ECO: $rerouted nets to route again."
global_connect
estimate_parasitics -global_routing
top_eco_slack "after repair (global-route parasitics)"

# Detailed route of the changed nets, with the flow's layers
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter $::env(TOP_ECO_ROUTE_ITERATIONS)
if {![design_is_routed]} {
  error "ECO: nets left unrouted"
}
write_db $::env(TOP_ECO_OUTPUT)
