# Bump feed points of the top's supply mesh, printed as power.sources lines
read_db $::env(TOP_BUMP_DB)

# Each rail has a bump every 50 um in both directions. A bump's 16 um pad
# lands on every M9 strap of its net that it covers, and each such strap is
# fed at the pad's centre line and 6 um above and below it.
set pitch 50.0
set pad 16.0
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

proc straps {block net_name dbu} {
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  return $found
}

# The VDD array is centred on the die, and VSS sits half a pitch up and to the right.
set columns [expr {int(($die_w - $pad) / $pitch)}]
set rows [expr {int(($die_h - $pad) / $pitch)}]
set origin_x [expr {($die_w - ($columns - 0.5) * $pitch) / 2.0}]
set origin_y [expr {($die_h - ($rows - 0.5) * $pitch) / 2.0}]

foreach {net offset} {VDD 0.0 VSS 0.5} {
  set points {}
  set bumps 0
  set lines [straps $block $net $dbu]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x [expr {$origin_x + ($i + $offset) * $pitch}]
      set y [expr {$origin_y + ($j + $offset) * $pitch}]
      if {$x > $die_w - $pad / 2 || $y > $die_h - $pad / 2} {
        continue
      }
      incr bumps
      foreach line $lines {
        lassign $line strap_x low high
        if {abs($strap_x - $x) > $pad / 2} {
          continue
        }
        foreach dy {-6.0 0.0 6.0} {
          set point_y [expr {$y + $dy}]
          if {$point_y >= $low && $point_y <= $high} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          }
        }
      }
    }
  }
  puts "# $net: $bumps bumps, [llength $points] feed points"
  puts "sources.$net = \["
  for {set k 0} {$k < [llength $points]} {incr k 4} {
    puts "  [join [lrange $points $k [expr {$k + 3}]] {, }],"
  }
  puts "\]"
}
