# One ECO round on the routed top, run through ORFS's 'run' target
#
# Timing is repaired on extracted parasitics with the flow's constraints, plus
# the hold check of the clk and pclk crossings as shift times them: the flow
# drops that check with func's crossing exceptions, and the trees of the two
# clocks are balanced at the slow corner only. Registers whose input misses
# setup and whose output has room take their clock later first. The placed
# database, with new guides for the changed nets, goes to eco_route.tcl.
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
set spef [file rootname $::env(TOP_ECO_PLACED)].spef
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

# Nets whose pins changed, moved or took another master lose their wires
# here, ahead of the global route of the changes. The master counts, since a
# resized cell's pins take other shapes in the same place.
proc top_net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[[$inst getMaster] getName]@[$inst getLocation]@[$inst getOrient]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}
set before [top_net_state]
global_route -start_incremental

# Only new and resized cells move. In the first ECO run, legalization moved
# neighbours too, among them the input buffer of in3_tag[10], whose pin on the
# die's edge the router then could not reach again ("checkConnectivity
# break", then a crash). Nets to the top's ports are kept as routed.
set ::top_masters [dict create]
foreach inst [$block getInsts] {
  dict set ::top_masters [$inst getName] [[$inst getMaster] getName]
}
proc top_legalize_changed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::top_masters $name] && [dict get $::top_masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      error "ECO: no timing net for port net [$net getName]"
    }
    lappend port_nets $sta_net
  }
}
set_dont_touch $port_nets
utl::info FLW 964 "ECO: [llength $port_nets] port nets kept as routed."

# Far clock sinks
# On top-final-6 the leaf buffer of clknet_3_7__leaf_u_mbist.bist_clk stood
# 70 um south of its six flops, whose clock pins then slewed 86 ps at TT
# against 60. Three or more flops more than 45 um from their clock driver get
# a BUFx12 of their own at their centre, fed from the same net, as
# cts_post.tcl does for the register tree before routing. On top-final-8 a
# single flop, u_mbist.slice_addr[7], stood 65 um from its leaf buffer and
# its clock pin slewed 61.1 ps at TT. One or two far flops therefore get a
# BUFx4 halfway between the driver and their centre, which splits the wire.
# Hold is repaired again further down.
set far_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || ![$master isSequential] || [$master isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 45 * $dbu} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $far]}]
  set centre_y [expr {$sum_y / [llength $far]}]
  set name clkbuf_eco_far_$far_buffers
  if {[llength $far] < 3} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    $inst setLocation [expr {round(($driver_x + $centre_x) / 2.0)}] [expr {round(($driver_y + $centre_y) / 2.0)}]
  } else {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
    $inst setLocation [expr {round($centre_x)}] [expr {round($centre_y)}]
  }
  $inst setPlacementStatus PLACED
  set far_net [odb::dbNet_create $block ${name}_out]
  $far_net setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $far_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  utl::info FLW 966 "ECO: [llength $far] flops of [$net getName] on their own buffer"
  incr far_buffers
}
top_legalize_changed
top_eco_slack "after $far_buffers far clock buffers"

# Slew on the extracted parasitics
# repair_design at global route left 20 drivers over the 320 ps limit at SS
# once the top was extracted (worst _20456_/Y, 371.6 ps). It runs here on the
# SPEF instead, which it accepts with a warning (EST-0027). With a 5% margin
# it left 18 drivers over the limit on top-final-3, so it aims 15% under it.
repair_design -slew_margin 15
top_legalize_changed
top_eco_slack "after slew repair"

# useful skew
# On the extracted top, the slices' registers sat 29 to 38 ps after the top's
# mean at SS, and the registers that capture from slice outputs
# (g_egress[*].u_egress.xbar_codes_q) sat on early leaves, about 50 ps
# before the mean: -69.0 ps of setup with a view of 581 ps from the slice's
# clock pin to out_valid. A register whose input misses setup while its
# output has more than top_skew_room ps to spare, and whose data input more
# hold slack than top_hold_room ps, gets a delay buffer ahead of its clock
# pin, one a round, four rounds. Hold is repaired again after it, which takes
# the scan inputs: held to 30 ps of hold slack on the scan input too, the
# step clocked 43 registers later and left -64.4 ps, against 83 and -26.3 ps.
# The arbiter's credit registers, which take ldpc*_ready, sat 65 ps ahead of
# the top's mean on the tree of abe75ca and missed by up to 42.2 ps after
# global routing, with 221 ps to spare at their outputs and 100 ps of hold;
# one BUFx4 ahead of a clock pin gives about 15 ps, so two rounds fell short
# and the step takes four.
set ::top_skew_room 40.0
set ::top_hold_room 30.0
proc top_eco_delay_clock {iterm name} {
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] found x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$inst findITerm Y] connect $net
}
set skewed 0
for {set round 0} {$round < 4} {incr round} {
  set late {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master findMTerm D] eq "NULL" || [$master findMTerm CLK] eq "NULL"} {
      continue
    }
    set output [$master findMTerm QN]
    if {$output eq "NULL"} {
      set output [$master findMTerm Q]
    }
    if {$output eq "NULL"} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set input_slack [get_property [get_pins $name/D] slack_max]
    if {$input_slack >= 0} {
      continue
    }
    set output_slack [get_property [get_pins $name/[$output getName]] slack_max]
    set hold_slack [get_property [get_pins $name/D] slack_min]
    if {$output_slack > $::top_skew_room && $hold_slack > $::top_hold_room} {
      lappend late [list $inst $input_slack $output_slack]
    }
  }
  foreach entry $late {
    lassign $entry inst input_slack output_slack
    top_eco_delay_clock [$inst findITerm CLK] clkbuf_skew_$skewed
    incr skewed
  }
  utl::info FLW 963 [format "ECO: round %d, %d registers clocked later" $round [llength $late]]
}
top_eco_slack "after $skewed clock delays"

# Setup to a margin
# The ECO's detailed route starts the whole top again from its guides, and
# its wires move setup by a few picoseconds. On top-final-6 the ECO ended at
# +2.9 ps and the routed top at -2.2 ps, on the 48 fF wire from
# u_regs.cfg_req[2] to u_slice_2/cfg_req. Setup is therefore repaired to
# 10 ps ahead of the hold repair, which keeps its own margin.
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
top_legalize_changed
top_eco_slack "after setup repair"

# Hold after the skew, on the extracted parasitics
# On global-route parasitics the repair put hold buffers on paths that the
# extraction shows critical, and setup fell from -26.3 to -81.4 ps (eco-4).
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
top_legalize_changed
top_eco_slack "after hold repair"

# Slice inputs behind new wires
# The resizer has no parasitics for a net that it made or changed here: the
# SPEF covers the routed nets only, and the changed ones count as wire load
# models (EST-0027), that is as no wire. On top-final-8 the slew repair put
# BUFx2 buffers 20 to 46 um from u_slice_2/desc_rsp_valid and bist_mode, and
# the pins slewed 86.6 and 80.4 ps once routed, against the view's 80. A
# placement estimate laid under the SPEF stops the resizer (EST-0104,
# inconsistent parasitics state). Every changed net into a slice input whose
# driver is a buffer weaker than x6 and more than 15 um from the pin therefore
# takes the BUFx6f of the driver's threshold voltage.
set slice_upsized 0
set changed [top_net_state]
dict for {name pins} $changed {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set driver ""
  set slice_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] getName] eq "tdi_slice"} {
      lappend slice_pins $iterm
    }
  }
  if {$driver eq "" || ![llength $slice_pins]} {
    continue
  }
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if {![regexp {^BUFx(2|3|4)(f)?_ASAP7_75t_(SL|L|R)$} $driver_master -> size fast vt]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far 0
  foreach iterm $slice_pins {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 15 * $dbu} {
      set far 1
    }
  }
  if {!$far} {
    continue
  }
  set stronger BUFx6f_ASAP7_75t_$vt
  replace_cell [string map {\\ {}} [$driver_inst getName]] $stronger
  utl::info FLW 967 "ECO: $driver_master [$driver_inst getName] into [llength $slice_pins] slice inputs becomes $stronger"
  incr slice_upsized
}
top_legalize_changed
top_eco_slack "after $slice_upsized slice input drivers"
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
write_db $::env(TOP_ECO_PLACED)
