# Root registers' delay chain against global-route parasitics, then repair again
#
# At placement the tree builder's chain puts clk_root's own registers on the mean arrival,
# but with global-route parasitics they came 50 ps after it (slice-grt-1) and 65 ps in the
# extracted slice-final-1, because their leaves' wires land on M2 and M3. They hold the
# configuration registers, which are port registers, so the chain is shortened here.
source [file join [file dirname [info script]] clock_tree.tcl]
set block [ord::get_db_block]

# Port budgets against the tree's mean arrival on these parasitics
set ::clock_tree_built 1
set ::env(SDC_MODE) flow
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

global_route -start_incremental
set changed [slice_trim_root_chain]
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
utl::info FLW 929 [format "Clock tree: root registers now %s ps after the mean" \
  [join [dict values [dict map {corner value} [slice_root_offsets] {format %.1f $value}]] " and "]]

if {[llength $changed]} {
  read_sdc $::env(SLICE_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
foreach corner {slow fast} {
  utl::info FLW 944 [format "After global-route repair, %s corner: worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $corner [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
