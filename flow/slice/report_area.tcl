# Areas of the final slice and the 1.6:1 outline that would hold them at the planned utilization
read_db $::env(SLICE_AREA_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells by kind, as sign-off counts them: fill and decap apart, taps with the cells
set cells 0.0
set taps 0.0
set macros 0.0
set fill 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set taps [expr {$taps + $area}]
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    set fill [expr {$fill + $area}]
  } else {
    set cells [expr {$cells + $area}]
    incr count
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cells + $taps + $macros) / $core_area}]

# Outline for the planned utilization, in whole rows and sites, from the tallest bank column
# with its halos upward, as floorplan.tcl builds it
set row [lindex [$block getRows] 0]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set margin $::env(SLICE_CORE_MARGIN)
set aspect $::env(SLICE_ASPECT)
set needed [expr {($cells + $taps + $macros) / ($::env(SLICE_UTILIZATION) / 100.0)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bank_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  }
}
set column [expr {[tcl::mathfunc::max {*}$::env(SLICE_BANK_COLUMNS)] * $bank_height + 2 * $::env(SLICE_MACRO_HALO)}]
set rows [expr {int(ceil($column / $row_height - 1e-6))}]
while 1 {
  set height [expr {$rows * $row_height}]
  set sites [expr {int((($height + 2 * $margin) / $aspect - 2 * $margin) / $site_width)}]
  if {$sites * $site_width * $height >= $needed} {
    break
  }
  incr rows
}
set width [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]

utl::info FLW 960 [format "Standard cells %.1f um2 (%d cells), taps %.1f um2, SRAMs %.1f um2, fill and decap %.1f um2" \
  $cells $count $taps $macros $fill]
utl::info FLW 961 [format "Core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um, utilization %.1f%%" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $utilization]
utl::info FLW 962 [format "%s%% at %s:1 needs a core of %.3f x %.3f um (%d sites x %d rows), die %.3f x %.3f um" \
  $::env(SLICE_UTILIZATION) $aspect $width $height $sites $rows \
  [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
