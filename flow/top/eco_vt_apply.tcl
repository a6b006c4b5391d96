# The Vt swaps that eco_vt.tcl chose, applied to the routed database as read,
# run through ORFS's 'run' target. Each line of TOP_VT_SWAPS names an instance
# and its new master, a flavor of the same cell with the same footprint and
# pins, so every wire and patch stays as routed.
read_db $::env(TOP_VT_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set count 0
set swaps [open $::env(TOP_VT_SWAPS)]
while {[gets $swaps line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_vt_apply.tcl: no instance $name or no master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "eco_vt_apply.tcl: $master_name is not the footprint of [$old getName] ($name)"
  }
  if {![$inst swapMaster $master]} {
    error "eco_vt_apply.tcl: $name did not take $master_name"
  }
  incr count
}
close $swaps
utl::info FLW 985 "Vt swap: $count masters swapped on the routed database"
write_db $::env(TOP_VT_OUTPUT)
