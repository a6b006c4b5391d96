# Vt swap on the routed top, run through ORFS's 'run' target once for each
# sign-off mode that times the core clock at 1 ns (func, then mbist)
#
# The final route after the ECO's second round moves setup against that
# round's own view, since the round times its changed nets on estimates: on
# top-final-11 the round ended at +11.4 ps at SS and sign-off read -0.015 ps
# on ldpc1_ready into u_arbiter.credit_q[6] after the route. In the kit's LEFs
# a cell's RVT, LVT and SLVT masters differ only in their Vt layers, with the
# same size and pins, so a swap of master leaves every wire as routed and the
# extraction as it stands.
#
# The stage extracts the routed top with sign-off's via resistances, times it
# in the mode of SIGNOFF_MODE with the committed SDC, and for each endpoint
# with less than TOP_VT_SETUP_MARGIN ps of setup at the slow corner swaps the
# cells on its worst path to the next faster flavor (RVT to LVT, then LVT to
# SLVT on a later pass; one step for a cell in a pass), gates and buffers
# first and registers from the third pass, where a path still misses. A swap
# stays only if the hold slack at the cell's outputs (the worst of both
# corners) remains at least TOP_VT_HOLD_FLOOR ps, or its value before where
# that was lower. Clock-tree cells, macros and the slices are never
# swapped.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_VT_INPUT)
set block [ord::get_db_block]

foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(TOP_VT_SWAPS)].spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ni {func mbist}} {
  error "eco_vt.tcl: SIGNOFF_MODE must be func or mbist"
}
set mode $::env(SIGNOFF_MODE)
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set margin $::env(TOP_VT_SETUP_MARGIN)
set hold_floor $::env(TOP_VT_HOLD_FLOOR)
set max_passes 4
# The stage is for the last few endpoints; at most this many of the worst are
# taken in a pass.
set max_endpoints 200

# Worst slack from the worst path: after replace_cell, worst_slack was seen
# to keep a stale figure (-493 ps with no violating endpoint, on a test of
# the slice's netlist), while the paths themselves were right.
proc vt_worst {corner min_max} {
  set ends [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return 1e30
  }
  return [get_property [lindex $ends 0] slack]
}

proc vt_report {label} {
  utl::info FLW 980 [format "Vt swap %s, %s: setup %.2f ps (slow), %.2f ps (fast); hold %.2f ps (slow), %.2f ps (fast); setup violations %d" \
    $label $::mode [vt_worst slow max] [vt_worst fast max] [vt_worst slow min] [vt_worst fast min] \
    [sta::endpoint_violation_count max]]
}

# The faster master of the same cell, or "" where there is none
proc vt_faster {master} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> cell vt]} {
    return ""
  }
  set next [dict get {R L L SL} $vt]
  set lib_cell [get_lib_cells -quiet */${cell}_ASAP7_75t_$next]
  if {![llength $lib_cell]} {
    return ""
  }
  return [get_name [lindex $lib_cell 0]]
}

proc vt_output_hold {inst} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells that may be swapped: the standard cells of a path from its startpoint
# on, so that no clock-tree cell is taken; never a clock gate. Registers are
# taken only when asked for.
proc vt_is_register {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]
}

# The path's cells as names, read before any other timing query: a later
# query (a pin's hold slack, a swap) leaves the path objects dangling.
proc vt_candidates {path_end registers} {
  set insts {}
  set start [get_full_name [get_property $path_end startpoint]]
  set on_path 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {!$on_path} {
      if {[get_full_name $pin] ne $start} {
        continue
      }
      set on_path 1
    }
    # a port has no cell
    set inst [get_cells -quiet -of_objects $pin]
    if {![llength $inst]} {
      continue
    }
    set master [get_property $inst ref_name]
    if {[regexp {^ICG} $master] || [vt_faster $master] eq ""} {
      continue
    }
    if {[vt_is_register $master] != $registers} {
      continue
    }
    set name [get_full_name $inst]
    if {[lsearch -exact $insts $name] < 0} {
      lappend insts $name
    }
  }
  if {!$on_path} {
    error "eco_vt.tcl: the path to [get_full_name [get_property $path_end endpoint]] does not pass its startpoint $start"
  }
  return $insts
}

set ::vt_masters_before [dict create]
foreach odb_inst [$block getInsts] {
  dict set ::vt_masters_before [$odb_inst getName] [[$odb_inst getMaster] getName]
}

vt_report "start"
set swapped 0
set reverted 0
for {set pass 0} {$pass < $max_passes} {incr pass} {
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $margin \
    -group_path_count $max_endpoints -endpoint_path_count 1 -sort_by_slack]
  # Gates and buffers first; the path's registers only from the third pass
  set work {}
  foreach path_end $ends {
    set insts [vt_candidates $path_end 0]
    if {$pass >= 2} {
      lappend insts {*}[vt_candidates $path_end 1]
    }
    lappend work [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $insts]
  }
  unset ends
  if {![llength $work]} {
    break
  }
  utl::info FLW 981 "Vt swap pass $pass: [llength $work] endpoints under $margin ps at the slow corner"
  set pass_swaps 0
  set pass_done [dict create]
  foreach item $work {
    lassign $item endpoint slack insts
    foreach name $insts {
      # one flavor step for a cell in a pass, however many paths share it
      if {[dict exists $pass_done $name]} {
        continue
      }
      dict set pass_done $name 1
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      set faster [vt_faster $master]
      if {$faster eq ""} {
        continue
      }
      set hold_before [vt_output_hold $inst]
      replace_cell $name $faster
      set hold_after [vt_output_hold $inst]
      if {$hold_after < $hold_floor && $hold_after < $hold_before} {
        replace_cell $name $master
        incr reverted
        utl::info FLW 982 [format "Vt swap: %s %s back, hold %.2f ps at its output" $name $master $hold_after]
        continue
      }
      utl::info FLW 983 [format "Vt swap: %s %s to %s (path to %s at %.2f ps, hold at its output %.2f ps)" \
        $name $master $faster $endpoint $slack $hold_after]
      incr swapped
      incr pass_swaps
    }
  }
  # Registers join from the third pass, so a pass without swaps ends the
  # stage only from there on.
  if {!$pass_swaps && $pass >= 2} {
    break
  }
}
vt_report "end"
utl::info FLW 984 "Vt swap, $mode: $swapped cells swapped, $reverted swaps taken back for hold"

# The swaps as a list, which eco_vt_apply.tcl applies to the routed database
# as read. This session's database is not written: extract_parasitics drops
# the router's patches from the wires, and on top-final-12 the first database written
# after it failed sign-off's routing check (14,585 Min_Area markers on M2) and
# its GDS lost five wires.
set swaps [open $::env(TOP_VT_SWAPS) w]
foreach odb_inst [$block getInsts] {
  set name [$odb_inst getName]
  set master [[$odb_inst getMaster] getName]
  if {[dict exists $::vt_masters_before $name] && [dict get $::vt_masters_before $name] ne $master} {
    puts $swaps [list $name $master]
  }
}
close $swaps
