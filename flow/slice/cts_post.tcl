# SRAM clock pins on the register tree, then port budgets and repair against the built tree

set block [ord::get_db_block]

# Leaf nets of a clock net's tree: nets that reach register clock pins, through the tree's buffers
proc slice_clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set reaches_register 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential]} {
        set reaches_register 1
      } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$reaches_register} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Each SRAM takes the leaf of its own clock whose driver lies nearest to its clock pin
foreach entry $::slice_sram_clocks {
  lassign $entry name net_name
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [slice_clock_leaves [$block findNet $net_name]] {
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
  $pin connect $best
  utl::info FLW 921 "Clock tree: $name on [$best getName]."
}

# Port budgets follow the tree's mean arrival once it is built
set ::clock_tree_built 1
set ::env(SDC_MODE) flow
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
