# Netlist and placement-estimated parasitics of a placed level, for trying the checks before routing
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [glob $library_dir/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_2*.lib*] {
  read_liberty $lib
}
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeram7_256x34.lib
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
read_db $::env(ESTIMATE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Netlist without taps and fill, as sign-off writes it
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  set signals 0
  foreach term [$master getMTerms] {
    incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
file mkdir $::env(ESTIMATE_OUT)/layout $::env(ESTIMATE_OUT)/parasitics
write_verilog -remove_cells $physical $::env(ESTIMATE_OUT)/layout/final.v

# One estimate serves every corner, since the kit has one set of wire RC.
estimate_parasitics -placement -spef_file $::env(ESTIMATE_OUT)/parasitics/SS.spef
foreach corner {FF TT} {
  file copy -force $::env(ESTIMATE_OUT)/parasitics/SS.spef $::env(ESTIMATE_OUT)/parasitics/$corner.spef
}
