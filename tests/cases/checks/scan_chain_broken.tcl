# Bad netlist for the scan selftests: one flop in the middle of a chain loses its scan input
read_db $::env(CASE_DB_IN)
set block [ord::get_db_block]

set victim ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL" || [llength [[$si getNet] getBTerms]] > 0} {
    continue
  }
  set victim $inst
  break
}
if {$victim eq ""} {
  error "no scan flop inside a chain"
}
[$victim findITerm SI] disconnect
puts "scan input of [$victim getName] left open"

source [file join [file dirname [info script]] write_netlist.tcl]
