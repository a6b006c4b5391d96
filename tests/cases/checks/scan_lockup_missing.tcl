# Bad netlist for the scan-chains selftest: the pclk flops feed the clk flops of their chain
# directly, without the lockup latch
read_db $::env(CASE_DB_IN)
set block [ord::get_db_block]

set latch [$block findInst scan_lockup_pclk]
if {$latch eq "NULL"} {
  error "no lockup latch scan_lockup_pclk"
}
set data [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm getInst] ne $latch} {
    $iterm disconnect
    $iterm connect $data
  }
}
odb::dbInst_destroy $latch
puts "lockup latch removed, its loads moved to its input"

source [file join [file dirname [info script]] write_netlist.tcl]
