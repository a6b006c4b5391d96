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
# against 60. On top-final-8 a single flop, u_mbist.slice_addr[7], stood
# 65 um from its leaf buffer and its clock pin slewed 61.1 ps at TT. Flops
# more than 45 um from their clock driver therefore get a buffer of their own
# at their centre: a BUFx12 for three or more, a BUFx4 for one or two.
# On top-final-9 these buffers hung on the leaf net itself, one stage below
# the leaf, and their flops came 35 ps after their neighbours: seven port
# registers of port 2's first ingress stage reached 648.4 ps against the mean
# of 595.4 ps (port skew 53.1 ps against 50), and u_mbist.slice_valid, behind
# a BUFx12 on the MBIST leaf, missed setup into u_slice_3's root gate by
# 3.0 ps in flat timing. Where the leaf's driver is a buffer, the new buffer
# therefore takes the driver's input net and stands beside the leaf buffer in
# the tree, at the same depth. Behind a clock gate or an inverter it stays on
# the leaf net. Hold is repaired again further down.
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
  set driver_inst [$driver getInst]
  set source_net $net
  set sibling 0
  if {[string match BUF* [[$driver_inst getMaster] getName]] && [$driver_inst findITerm A] ne "NULL"
      && [[$driver_inst findITerm A] getNet] ne "NULL"} {
    set source_net [[$driver_inst findITerm A] getNet]
    set sibling 1
  }
  if {[llength $far] < 3} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    if {$sibling} {
      $inst setLocation [expr {round($centre_x)}] [expr {round($centre_y)}]
    } else {
      $inst setLocation [expr {round(($driver_x + $centre_x) / 2.0)}] [expr {round(($driver_y + $centre_y) / 2.0)}]
    }
  } else {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
    $inst setLocation [expr {round($centre_x)}] [expr {round($centre_y)}]
  }
  $inst setPlacementStatus PLACED
  set far_net [odb::dbNet_create $block ${name}_out]
  $far_net setSigType CLOCK
  [$inst findITerm A] connect $source_net
  [$inst findITerm Y] connect $far_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  utl::info FLW 966 "ECO: [llength $far] flops of [$net getName] on their own buffer, fed from [$source_net getName]"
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
# Port registers within the port-skew window
# Sign-off holds every register on a port path within 50 ps of the mean clock
# arrival at every corner. On the extracted route database of top-final-9 at
# SS they spread from -48.8 ps, the 111 registers behind the head gate of
# egress port 1 (g_egress[1].u_egress.u_gate_head, whose clock pin came
# about 145 ps before the mean), to +53.3 ps, the 63 of the first ingress
# stage of port 3 behind its own gate. Each gate whose port registers sit
# more than top_port_window ps from the mean is moved as a whole: an early
# one gets a BUFx4 ahead of its clock pin (about 15 ps at SS), a late one
# takes its clock from the net ahead of the buffer that drives it (a buffer
# left without loads is removed). A move that would push the gate's other port registers
# out of the window is left out. The later-clock step below leaves port
# registers in the window.
set ::top_port_window 40.0
proc top_port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|clk$|pclk$)} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set registers [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[regexp {/D$} [get_full_name $pin]]} {
      dict set registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[regexp {/(CLK|QN|Q)$} [get_full_name $pin]]} {
      dict set registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
    }
  }
  set found {}
  foreach inst [dict keys $registers] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      continue
    }
    lappend found $inst
  }
  return $found
}
# Arrival of a register's clock at SS, from the mean, in ps; "" off clk
proc top_port_offset {inst mean} {
  set pin [get_pins [string map {\\ {}} [$inst getName]]/CLK]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival clk slow]} {
    return ""
  }
  return [expr {[sta::time_sta_ui [dict get $arrival clk slow]] - $mean}]
}
# The clock gate above a register, through buffers; "" if none
proc top_clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] findMTerm GCLK] ne "NULL"} {
      return $driver
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set ::top_ports [top_port_registers]
proc top_port_report {label} {
  set mean [mean_clock_arrival clk slow]
  set low 0.0
  set high 0.0
  foreach inst $::top_ports {
    set offset [top_port_offset $inst $mean]
    if {$offset eq ""} {
      continue
    }
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
  }
  utl::info FLW 968 [format "ECO %s: %d port registers, mean clock arrival %.1f ps at SS, from %+.1f to %+.1f ps of it" \
    $label [llength $::top_ports] $mean $low $high]
}
top_port_report "before the port gates"
set mean [mean_clock_arrival clk slow]
set gates [dict create]
foreach inst $::top_ports {
  set offset [top_port_offset $inst $mean]
  set gate [top_clock_gate $inst]
  if {$offset eq "" || $gate eq ""} {
    continue
  }
  dict lappend gates [$gate getName] $offset
}
set port_moves 0
dict for {name offsets} $gates {
  set gate [$block findInst $name]
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  set clock_pin [$gate findITerm CLK]
  if {$low < -$::top_port_window && $high + 20.0 < $::top_port_window} {
    top_eco_delay_clock $clock_pin clkbuf_port_$port_moves
    utl::info FLW 969 [format "ECO: clock gate %s (%d port registers, %+.1f to %+.1f ps) clocked later" $name [llength $offsets] $low $high]
    incr port_moves
  } elseif {$high > $::top_port_window} {
    set net [$clock_pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::warn FLW 969 [format "ECO: clock gate %s (%d port registers, %+.1f to %+.1f ps) has no buffer ahead" $name [llength $offsets] $low $high]
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    set gain [expr {[sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [[get_pins [string map {\\ {}} $name]/CLK] vertices] 0] rise] clk slow]]
                    - [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [[get_pins [string map {\\ {}} [$driver getName]]/A] vertices] 0] rise] clk slow]]}]
    if {$low - $gain < -$::top_port_window} {
      utl::warn FLW 969 [format "ECO: clock gate %s (%+.1f to %+.1f ps) kept: the buffer ahead gives %.1f ps" $name $low $high $gain]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $input_net
    utl::info FLW 969 [format "ECO: clock gate %s (%d port registers, %+.1f to %+.1f ps) clocked %.1f ps earlier, ahead of %s" \
      $name [llength $offsets] $low $high $gain [$driver getName]]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    incr port_moves
  }
}
top_legalize_changed
top_port_report "after $port_moves port gate moves"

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
      if {[lsearch -exact $::top_ports $inst] >= 0} {
        set offset [top_port_offset $inst [mean_clock_arrival clk slow]]
        if {$offset ne "" && $offset + 20.0 > $::top_port_window} {
          continue
        }
      }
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
top_port_report "after the later clocks"

# Setup to a margin
# The ECO's detailed route starts the whole top again from its guides, and
# its wires move setup by a few picoseconds. On top-final-6 the ECO ended at
# +2.9 ps and the routed top at -2.2 ps, on the 48 fF wire from
# u_regs.cfg_req[2] to u_slice_2/cfg_req. Setup is therefore repaired to
# 10 ps ahead of the hold repair, which keeps its own margin.
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
top_legalize_changed
top_eco_slack "after setup repair"

# Long wires into slice inputs (long_wires.tcl)
source [file join [file dirname [file normalize [info script]]] long_wires.tcl]
set repeaters [top_split_long_wires repeater_eco]
top_legalize_changed
top_eco_slack "after $repeaters repeaters"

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
