# Slice outline from the SRAM's LEF, the bank arrangement and the planned cell area
#
# The core height starts at the tallest bank column plus a halo at each end, in whole rows,
# and grows a row at a time until the core holds the SRAMs and SLICE_CELL_AREA at
# SLICE_UTILIZATION. The die is SLICE_ASPECT times as tall as it is wide, and the core sits
# SLICE_CORE_MARGIN inside it. The arithmetic is printed to the log.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set columns $::env(SLICE_BANK_COLUMNS)
if {[tcl::mathop::+ {*}$columns] != [llength $banks]} {
  error "floorplan: SLICE_BANK_COLUMNS ($columns) does not hold the [llength $banks] banks"
}

# Row and site
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

set halo $::env(SLICE_MACRO_HALO)
set margin $::env(SLICE_CORE_MARGIN)
set aspect $::env(SLICE_ASPECT)
set macro_area [expr {[llength $banks] * $bank_width * $bank_height}]
set core_target [expr {($::env(SLICE_CELL_AREA) + $macro_area) / ($::env(SLICE_UTILIZATION) / 100.0)}]
set stack [tcl::mathfunc::max {*}$columns]
set column_height [expr {$stack * $bank_height + ($stack - 1) * $::env(SLICE_BANK_GAP) + 2 * $halo}]

# Core size in rows and sites
set rows [expr {int(ceil($column_height / $row_height - 1e-6))}]
while 1 {
  set core_height [expr {$rows * $row_height}]
  set sites [expr {int((($core_height + 2 * $margin) / $aspect - 2 * $margin) / $site_width)}]
  set core_width [expr {$sites * $site_width}]
  if {$core_width * $core_height >= $core_target} {
    break
  }
  incr rows
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set bank_span [expr {[llength $columns] * $bank_width + $::env(SLICE_BANK_CHANNEL) + 2 * $halo}]
if {$bank_span > $core_width / 2} {
  error "floorplan: the banks take [format %.1f $bank_span] um of a [format %.1f $core_width] um core"
}

utl::info FLW 910 [format "Banks: %d x %.2f x %.2f um = %.0f um2 in columns {%s}" \
  [llength $banks] $bank_width $bank_height $macro_area $columns]
utl::info FLW 911 [format "Core for %.0f um2 of cells at %s%%: %.0f um2; column with halos %.2f um" \
  $::env(SLICE_CELL_AREA) $::env(SLICE_UTILIZATION) $core_target $column_height]
utl::info FLW 912 [format "Core %.3f x %.3f um (%d sites x %d rows), die %.3f x %.3f um (%.3f:1)" \
  $core_width $core_height $sites $rows $die_width $die_height [expr {$die_height / $die_width}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
