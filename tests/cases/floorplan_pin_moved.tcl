# Bad placement for check-floorplan-selftest: in_valid moved from the east edge to the north edge
read_db $::env(CASE_DB_IN)
set block [ord::get_db_block]
set die [$block getDieArea]

set bpin [lindex [[$block findBTerm in_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]

write_db $::env(CASE_DB_OUT)
