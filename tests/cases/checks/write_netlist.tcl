# Netlist of the edited database, without the physical-only cells, as the sign-off export writes it
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals && [lsearch $physical [$master getName]] < 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(CASE_NETLIST_OUT)
