# The hold swaps of eco_hold.tcl, made on the routed slice as read, run through ORFS's 'run'
# target. Each swap is a flavor of the same cell with the same footprint and pins, so every
# wire and patch stays as routed.
read_db $::env(SLICE_ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set count 0
set swaps [open $::env(SLICE_ECO_SWAPS)]
while {[gets $swaps line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_hold_apply.tcl: no instance $name or no master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "eco_hold_apply.tcl: $master_name is not the footprint of [$old getName] ($name)"
  }
  if {![$inst swapMaster $master]} {
    error "eco_hold_apply.tcl: $name did not take $master_name"
  }
  incr count
}
close $swaps
utl::info FLW 995 "Hold swap: $count masters swapped on the routed database"
write_db $::env(SLICE_ECO_OUTPUT)
