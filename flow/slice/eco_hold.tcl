# Hold swaps on the routed slice, run through ORFS's 'run' target
#
# Hold repair ends at the global route with its margin, and the detailed route can take some
# of it back: slice-final-6 read -0.04 ps at FF on a scan hop into
# g_bank[4].u_collar/capture[2] after the route. In the kit's LEFs a cell's SLVT, LVT and RVT
# masters differ only in their Vt layers, so a swap to a slower flavor adds delay to a path and
# leaves every wire as routed.
#
# The stage extracts the routed slice as the final stage does, times it in func with the
# committed SDC, and for each endpoint under SLICE_ECO_HOLD_MARGIN ps of hold at the fast corner
# swaps one cell of its path to the next slower flavor (SLVT to LVT, LVT to RVT), the one
# whose outputs have the most setup slack at the slow corner, gates and buffers first and the
# path's registers from the second pass. A swap stays only if the setup slack at the cell's
# outputs stays at least SLICE_ECO_SETUP_FLOOR ps. func and mbist share one SDC, and shift
# holds far more hold margin, so func stands for all three. Clock-tree cells, clock gates and
# the SRAMs are never swapped.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SLICE_ECO_INPUT)
set block [ord::get_db_block]

foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(SLICE_ECO_SWAPS)].spef
write_spef $spef

# Parasitics ahead of the SDC, which measures the tree's arrivals, and again after it
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set margin $::env(SLICE_ECO_HOLD_MARGIN)
set setup_floor $::env(SLICE_ECO_SETUP_FLOOR)
set max_passes 4
set max_endpoints 200

proc eco_worst {corner min_max} {
  set ends [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return 1e30
  }
  return [get_property [lindex $ends 0] slack]
}

proc eco_report {label} {
  utl::info FLW 990 [format "Hold swap %s: setup %.2f ps (slow), %.2f ps (fast); hold %.2f ps (slow), %.2f ps (fast)" \
    $label [eco_worst slow max] [eco_worst fast max] [eco_worst slow min] [eco_worst fast min]]
}

# The slower master of the same cell, or "" where there is none
proc eco_slower {master} {
  if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} $master -> cell vt]} {
    return ""
  }
  set next [dict get {SL L L R} $vt]
  set lib_cell [get_lib_cells -quiet */${cell}_ASAP7_75t_$next]
  if {![llength $lib_cell]} {
    return ""
  }
  return [get_name [lindex $lib_cell 0]]
}

proc eco_output_setup {inst} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc eco_is_register {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]
}

# The path's cells as names, read before any other timing query, which leaves path objects
# dangling
proc eco_candidates {path_end registers} {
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
    set inst [get_cells -quiet -of_objects $pin]
    if {![llength $inst]} {
      continue
    }
    set master [get_property $inst ref_name]
    if {[regexp {^ICG} $master] || [eco_slower $master] eq ""} {
      continue
    }
    if {[eco_is_register $master] != $registers} {
      continue
    }
    set name [get_full_name $inst]
    if {[lsearch -exact $insts $name] < 0} {
      lappend insts $name
    }
  }
  if {!$on_path} {
    error "eco_hold.tcl: the path to [get_full_name [get_property $path_end endpoint]] does not pass its startpoint $start"
  }
  return $insts
}

set masters_before [dict create]
foreach odb_inst [$block getInsts] {
  dict set masters_before [$odb_inst getName] [[$odb_inst getMaster] getName]
}

eco_report "start"
set swapped 0
set refused 0
for {set pass 0} {$pass < $max_passes} {incr pass} {
  set ends [find_timing_paths -path_delay min -corner fast -slack_max $margin \
    -group_path_count $max_endpoints -endpoint_path_count 1 -sort_by_slack]
  set work {}
  foreach path_end $ends {
    set insts [eco_candidates $path_end 0]
    if {$pass >= 1} {
      lappend insts {*}[eco_candidates $path_end 1]
    }
    lappend work [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $insts]
  }
  unset ends
  if {![llength $work]} {
    break
  }
  utl::info FLW 991 "Hold swap pass $pass: [llength $work] endpoints under $margin ps at the fast corner"
  set pass_swaps 0
  set pass_done [dict create]
  foreach item $work {
    lassign $item endpoint slack insts

    # the cell with the most setup slack at its outputs, once a pass
    set best ""
    foreach name $insts {
      if {[dict exists $pass_done $name]} {
        continue
      }
      set setup [eco_output_setup [get_cells $name]]
      if {$best eq "" || $setup > $best_setup} {
        set best $name
        set best_setup $setup
      }
    }
    if {$best eq ""} {
      continue
    }
    dict set pass_done $best 1
    set inst [get_cells $best]
    set master [get_property $inst ref_name]
    set slower [eco_slower $master]
    replace_cell $best $slower
    set setup_after [eco_output_setup $inst]
    if {$setup_after < $setup_floor} {
      replace_cell $best $master
      incr refused
      utl::info FLW 992 [format "Hold swap: %s %s kept, setup %.2f ps at its output" $best $master $setup_after]
      continue
    }
    utl::info FLW 993 [format "Hold swap: %s %s to %s (path to %s at %.2f ps, setup at its output %.2f ps)" \
      $best $master $slower $endpoint $slack $setup_after]
    incr swapped
    incr pass_swaps
  }
  if {!$pass_swaps && $pass >= 1} {
    break
  }
}
eco_report "end"
utl::info FLW 994 "Hold swap: $swapped cells swapped, $refused swaps refused for setup"
if {[eco_worst fast min] < 0 || [eco_worst slow max] < 0} {
  error "eco_hold.tcl: timing still fails after the swaps"
}

# The swaps as a list, which eco_hold_apply.tcl makes on the routed database as read. This
# session's database is never written, since extract_parasitics drops the router's patches.
set swaps [open $::env(SLICE_ECO_SWAPS) w]
foreach odb_inst [$block getInsts] {
  set name [$odb_inst getName]
  set master [[$odb_inst getMaster] getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne $master} {
    puts $swaps [list $name $master]
  }
}
close $swaps
