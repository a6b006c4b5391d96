# Detailed route of the ECO's placed database, run through ORFS's 'run' target
read_db $::env(TOP_ECO_PLACED)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Every signal net loses its wires and keeps its guides, so the router starts
# the whole top afresh. On top-final-3 the router would not take the routed
# database as it stood. With only the changed nets unrouted it reported
# "checkConnectivity break" on 455 nets, most of them untouched, and then
# crashed (eco-5). With the resized cells' nets unrouted as well, its first
# round counted 284,959 violations at 20% (eco-6).
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
utl::info FLW 965 "ECO: wires of $unrouted nets removed, guides kept."

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(TOP_ECO_ROUTE_ITERATIONS)
if {![design_is_routed]} {
  error "ECO: nets left unrouted"
}
write_db $::env(TOP_ECO_OUTPUT)
