# Second ECO round on the routed ECO database, run through ORFS's 'run' target
#
# The first round (eco.tcl) times the nets that it changes without their new
# wires: the resizer has no parasitics for a net that it made or split on
# the SPEF (EST-0027), and the far-sink and skew buffers hang new branches on
# extracted clock nets. On top-final-9 the first round ended at +11.2 ps of
# hold at FF and the routed top read -6.5 ps on a scan hop
# (g_ingress[3].u_station.ready_q[0] into g_desc[1].u_collar.func_addr_q[0]/SI,
# +21.4 ps in the first round's view), and endpoints behind the new clock
# buffers lost up to 41 ps. The registers' clock arrivals of unchanged
# branches moved by 3 ps at most in the route. This round extracts the routed
# top, repairs setup and then hold on those parasitics, and writes the placed
# database with the changed nets' guides, which eco_route.tcl routes again.
#
# A detailed route of the changed nets alone was tried on the routed
# database of top-final-9 (25 hold buffers, 50 nets without wires, the
# other nets routed, with and without their guides): the router's first
# round counted 315,455 violations at 20%, as in eco-6, and was stopped.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ECO_HOLD_INPUT)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extracted parasitics, as in eco.tcl
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(TOP_ECO_HOLD_OUTPUT)].spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
unset -nocomplain ::env(SIGNOFF_MODE)
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
# The crossings' hold check, as shift times it (see eco.tcl)
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]

proc top_eco_hold_slack {label} {
  foreach corner $::env(CORNERS) {
    utl::info FLW 970 [format "ECO hold %s, %s corner: worst setup slack %.1f ps, worst hold slack %.1f ps, hold violations %d" \
      $label $corner [worst_slack -corner $corner -max] [worst_slack -corner $corner -min] \
      [sta::endpoint_violation_count min]]
  }
}
top_eco_hold_slack "start"

# The same net state as eco.tcl: pins, places and masters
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

# Only new cells move; ports' nets keep their wires (see eco.tcl).
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend port_nets [sta::find_net [$net getName]]
  }
}
set_dont_touch $port_nets

# Setup to the first round's margin, then hold to the flow's
# Sizing only: on top-final-10 the rebuffering move stopped the round with
# RSZ-0074 (no tree from the global routes for a net that it had made).
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering

# Long wires into slice inputs, as in the first round (long_wires.tcl), for
# any that the first round's later repairs left
source [file join [file dirname [file normalize [info script]]] long_wires.tcl]
set repeaters [top_split_long_wires repeater_hold]
top_eco_hold_slack "after $repeaters repeaters"

# Slice inputs under a slew guard
# The slices' views limit every data input to 80 ps of slew
# (flow/slice/abstract.tcl), and the final route after this round lays every
# wire anew, so a pin's slew there differs from this round's view. Every
# slice input over top_slice_slew_guard ps at the slow corner therefore has
# its driver, where it is an inverter or a buffer, stepped up its drive
# ladder in its own threshold voltage until the pin is under the guard or
# the ladder ends. The nets keep their extracted parasitics through the
# resize, so each step is timed on the wires as routed. A step stays only if
# it takes top_slew_step_gain ps or more off the pin's slew and leaves the
# worst setup slack through the cell ahead of the driver at least
# top_slew_slack_floor ps, or at its value before where that was lower,
# since the larger input of the new cell loads the wire ahead of it. This
# comes ahead of the hold repair, which then sees the faster drivers.
set ::top_slice_slew_guard 60.0
set ::top_slew_step_gain 1.0
set ::top_slew_slack_floor 10.0
set ::top_drive_ladder {
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6}
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8}
}
proc top_stronger_master {master} {
  if {![regexp {^((INV|BUF)x[0-9]+f?)_ASAP7_75t_(SL|L|R)$} $master -> cell kind vt]} {
    return ""
  }
  set ladder [dict get $::top_drive_ladder $kind]
  set index [lsearch -exact $ladder $cell]
  if {$index < 0 || $index + 1 >= [llength $ladder]} {
    return ""
  }
  return [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$vt
}
# The output of the cell ahead of a driver, where paths through the
# driver's other fanout are also timed; the driver's own input if a port
# leads to it
proc top_upstream_pin {driver driver_name} {
  set net [[$driver findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
  }
  return [get_pins $driver_name/A]
}
proc top_slice_input_slews {} {
  set slews {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "tdi_slice"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        error "ECO hold: no slew for [get_full_name $pin] ($slew)"
      }
      lappend slews [list $slew $iterm]
    }
  }
  return [lsort -real -decreasing -index 0 $slews]
}
set slew_resized 0
set slew_left 0
set slews [top_slice_input_slews]
utl::info FLW 976 [format "ECO hold: %d slice inputs, worst slew %.1f ps (%s) at the slow corner, guard %.1f ps" \
  [llength $slews] [lindex $slews 0 0] [[[lindex $slews 0 1] getInst] getName]/[[[lindex $slews 0 1] getMTerm] getName] \
  $::top_slice_slew_guard]
foreach entry $slews {
  lassign $entry slew iterm
  if {$slew <= $::top_slice_slew_guard} {
    break
  }
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins $pin_name]
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} {
    utl::warn FLW 977 [format "ECO hold: slice input %s at %.1f ps has no cell driver" $pin_name $slew]
    incr slew_left
    continue
  }
  # An earlier step may have resized a driver that this pin shares.
  set first [[$driver getMaster] getName]
  set now [get_property $pin slew_max]
  set driver_name [string map {\\ {}} [$driver getName]]
  if {[top_stronger_master $first] ne ""} {
    set driver_input [top_upstream_pin $driver $driver_name]
    set slack [get_property $driver_input slack_max]
  }
  while {$now > $::top_slice_slew_guard} {
    set master [[$driver getMaster] getName]
    set stronger [top_stronger_master $master]
    if {$stronger eq ""} {
      break
    }
    replace_cell $driver_name $stronger
    set stepped [get_property $pin slew_max]
    if {$stepped > $now - $::top_slew_step_gain
        || [get_property $driver_input slack_max] < min($slack, $::top_slew_slack_floor)} {
      replace_cell $driver_name $master
      break
    }
    set now $stepped
  }
  set last [[$driver getMaster] getName]
  if {$last ne $first} {
    incr slew_resized
  }
  if {$now > $::top_slice_slew_guard} {
    utl::warn FLW 977 [format "ECO hold: slice input %s at %.1f ps, %s %s ends at %s and %.1f ps" \
      $pin_name $slew $first [$driver getName] $last $now]
    incr slew_left
  } elseif {$last ne $first} {
    utl::info FLW 978 [format "ECO hold: slice input %s at %.1f ps, %s %s becomes %s, %.1f ps" \
      $pin_name $slew $first [$driver getName] $last $now]
  } else {
    utl::info FLW 978 [format "ECO hold: slice input %s at %.1f ps, %s %s as resized for another pin, %.1f ps" \
      $pin_name $slew $first [$driver getName] $now]
  }
}
set slews [top_slice_input_slews]
utl::info FLW 976 [format "ECO hold: %d slice input drivers resized, %d inputs left over the guard; worst slew %.1f ps (%s)" \
  $slew_resized $slew_left [lindex $slews 0 0] [[[lindex $slews 0 1] getInst] getName]/[[[lindex $slews 0 1] getMTerm] getName]]
top_eco_hold_slack "after the slice input drivers"

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Slice inputs behind new wires, as in eco.tcl
set dbu [$block getDbUnitsPerMicron]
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
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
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
top_eco_hold_slack "after repair"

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
utl::info FLW 971 "ECO hold: $rerouted nets to route again."
global_connect
write_db $::env(TOP_ECO_HOLD_OUTPUT)
