# Bank columns on the west side of the core, away from the spine
#
# The outer column is mirrored (MY), so that its pins face east, and the next column is
# not, so that its pins face west across the shared bank channel that holds the collars.
# A third column abuts the second, mirrored again, with its pins toward the logic.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set halo $::env(SLICE_MACRO_HALO)

set x [expr {$core_left + $halo}]
set column 0
set next 0
foreach count $::env(SLICE_BANK_COLUMNS) {
  if {$column % 2 == 0} {
    set orientation MY
  } else {
    set orientation R0
  }

  # Column centred on the core, on a row boundary
  set height [expr {$count * $bank_height + ($count - 1) * $::env(SLICE_BANK_GAP)}]
  set y [expr {$core_bottom + round(($core_height - $height) / 2 / $row_height) * $row_height}]

  foreach name [lrange $banks $next [expr {$next + $count - 1}]] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set y [expr {$y + $bank_height + $::env(SLICE_BANK_GAP)}]
  }

  incr next $count
  if {$column % 2 == 0} {
    set x [expr {$x + $bank_width + $::env(SLICE_BANK_CHANNEL)}]
  } else {
    set x [expr {$x + $bank_width}]
  }
  incr column
}
