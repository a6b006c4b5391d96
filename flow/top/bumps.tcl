# Bump feed points of the top's supply mesh, printed as power.sources lines
read_db $::env(TOP_BUMP_DB)

# Each rail has a bump every 50 um in both directions, and the VSS array sits
# half a pitch up and to the right of the VDD array. A bump's 16 um pad lands
# on every M9 strap of its net that it covers, and each such strap is fed at
# the pad's centre line and 6 um above and below it.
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

# The two arrays together form a lattice of half the pitch, centred on the
# die. Every site whose pad lies wholly inside the die holds a bump, so the
# arrays run out to the die's edges.
set half [expr {$pitch / 2.0}]
set columns [expr {int(floor(($die_w - $pad) / $half)) + 1}]
set rows [expr {int(floor(($die_h - $pad) / $half)) + 1}]
set origin_x [expr {($die_w - ($columns - 1) * $half) / 2.0}]
set origin_y [expr {($die_h - ($rows - 1) * $half) / 2.0}]

foreach {net parity} {VDD 0 VSS 1} {
  set points {}
  set bumps 0
  set lines [straps $block $net $dbu]
  for {set i $parity} {$i < $columns} {incr i 2} {
    for {set j $parity} {$j < $rows} {incr j 2} {
      set x [expr {$origin_x + $i * $half}]
      set y [expr {$origin_y + $j * $half}]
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
