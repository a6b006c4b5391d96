# Bad slice database for utilization-selftest: the core grown by a tenth in width and in height
read_db $::env(CASE_DB_IN)
set block [ord::get_db_block]
set rows [$block getRows]
set first [lindex $rows 0]
set site [$first getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set sites [expr {[$first getSiteCount] * 11 / 10}]
set added_sites [expr {$sites - [$first getSiteCount]}]
set orients [list [$first getOrient] [[lindex $rows 1] getOrient]]

# rows
foreach row $rows {
  if {[$row getSite] eq $site} {
    odb::dbRow_destroy $row
  }
}
set core [$block getCoreArea]
set count [expr {[$core dy] / $row_height * 11 / 10}]
set added_rows [expr {$count - [$core dy] / $row_height}]
for {set index 0} {$index < $count} {incr index} {
  set y [expr {[$core yMin] + $index * $row_height}]
  odb::dbRow_create $block ROW_$index $site [$core xMin] $y [lindex $orients [expr {$index % 2}]] HORIZONTAL $sites $site_width
}

# core and die
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] \
  [expr {[$core xMin] + $sites * $site_width}] [expr {[$core yMin] + $count * $row_height}]]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] \
  [expr {[$die xMax] + $added_sites * $site_width}] [expr {[$die yMax] + $added_rows * $row_height}]]

write_db $::env(CASE_DB_OUT)
