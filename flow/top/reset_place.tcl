# The core reset synchronizer between the slices' rst_n pins, after global placement
#
# u_reset.u_core_sync drives rst_n of all four slices, whose views take it
# 275 ps ahead of their clock pin at SS. Global placement put it next to the
# rst_n port on the south edge. On the first placement of b535c99 it stood at
# y = 13.8 um, 250 um from the north slices' pins, and the path missed setup
# by 128.7 ps after the clock tree and by 78.4 ps after global routing, where
# it had passed with the synchronizer at y = 40 um (top-final-8). The
# synchronizer and the gates from it to the slices' rst_n pins are
# moved here to the point halfway between the pins, or the nearest point clear
# of the macros; buffering and legalization follow in the flow's next steps.
# The rst_n port reaches these flops only at their asynchronous reset.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set pin_x {}
set pin_y {}
set drivers {}
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "tdi_slice"} {
    continue
  }
  set iterm [$slice findITerm rst_n]
  lassign [$iterm getAvgXY] found x y
  lappend pin_x $x
  lappend pin_y $y
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isOutputSignal] && [lsearch -exact $drivers [$load getInst]] < 0} {
      lappend drivers [$load getInst]
    }
  }
}
if {[llength $pin_x] != 4 || [llength $drivers] == 0} {
  error "reset_place: expected four slice rst_n pins with a driver, found [llength $pin_x] pins and [llength $drivers] drivers"
}
# The synchronizer's cells, and the gates on the paths from them to the
# slices' pins, with the buffers that timing-driven global placement put on
# that net: cells behind the pins (backward) that the synchronizer's flops
# reach (forward), eight levels at most either way. The scan_mode and rst_n
# port buffers that feed the bypass gate stay where they are.
set moved {}
set flops {}
foreach inst [$block getInsts] {
  if {[string match {u_reset.u_core_sync.*} [$inst getName]]} {
    lappend moved $inst
    if {[[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
}
if {[llength $flops] < 2} {
  error "reset_place: found [llength $flops] flops in u_reset.u_core_sync"
}
proc reset_place_cone {start direction} {
  set seen {}
  set front $start
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        if {($direction eq "back") == [$iterm isOutputSignal]} {
          continue
        }
        foreach other [$net getITerms] {
          if {($direction eq "back") != [$other isOutputSignal]} {
            continue
          }
          set cell [$other getInst]
          if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock] || [lsearch -exact $seen $cell] >= 0} {
            continue
          }
          lappend seen $cell
          lappend next $cell
        }
      }
    }
    set front $next
  }
  return $seen
}
set behind [concat $drivers [reset_place_cone $drivers back]]
set after [reset_place_cone $flops forward]
foreach inst $behind {
  if {[lsearch -exact $after $inst] >= 0 && [lsearch -exact $moved $inst] < 0} {
    lappend moved $inst
  }
}
foreach inst $drivers {
  if {[lsearch -exact $moved $inst] < 0} {
    error "reset_place: [$inst getName] drives a slice's rst_n but is not reached from the synchronizer"
  }
}

# halfway between the pins, then clear of every macro and its 2 um margin
set target_x [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
set target_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2}]
set margin [expr {2 * $dbu}]
proc reset_place_blocked {x y margin} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}
set best ""
for {set step 0} {$step <= 100} {incr step} {
  foreach dx [list [expr {$step * $dbu / 2}] [expr {-$step * $dbu / 2}]] {
    if {$best eq "" && ![reset_place_blocked [expr {$target_x + $dx}] $target_y $margin]} {
      set best [expr {$target_x + $dx}]
    }
  }
}
if {$best eq ""} {
  error "reset_place: no point clear of the macros within 50 um of the target"
}
foreach inst $moved {
  lassign [$inst getLocation] old_x old_y
  $inst setLocation [expr {round($best)}] [expr {round($target_y)}]
  utl::info FLW 925 [format "Reset placement: %s from (%.1f, %.1f) to (%.1f, %.1f) um" [$inst getName] \
    [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] [expr {$best / $dbu}] [expr {$target_y / $dbu}]]
}
