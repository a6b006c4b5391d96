# Bad netlist for the bist-mux selftest: a second 2:1 mux on the collar's select, in front of
# address bit 3 of the first bank
read_db $::env(CASE_DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]

set sram ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set sram $inst
    break
  }
}
if {$sram eq ""} {
  error "no fakeram_256x64"
}
set collar [string range [$sram getName] 0 [string first u_sram [$sram getName]]-1]
set select ""
set other ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string equal -length [string length $collar] $collar $name]} {
    continue
  }
  set local [string range $name [string length $collar] end]
  if {[string match "bist_select*" $local]} {
    set select $inst
  }
  if {[string match "bist_address_q*" $local]} {
    set other $inst
  }
}
if {$select eq "" || $other eq ""} {
  error "no select or address register in collar $collar"
}

# mux = select ? old : other, as AO22 (old and select, other and inverted select)
set pin [$sram findITerm "addr_in\[3\]"]
set old [$pin getNet]
set new [odb::dbNet_create $block bist_mux_twice_out]
set inverted [odb::dbNet_create $block bist_mux_twice_select_n]
set select_net [[$select findITerm QN] getNet]
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] bist_mux_twice_inverter]
[$inverter findITerm A] connect $select_net
[$inverter findITerm Y] connect $inverted
set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_R] bist_mux_twice]
[$mux findITerm A1] connect $old
[$mux findITerm A2] connect $select_net
[$mux findITerm B1] connect [[$other findITerm QN] getNet]
[$mux findITerm B2] connect $inverted
[$mux findITerm Y] connect $new
$pin disconnect
$pin connect $new
puts "second mux in front of [$sram getName]/addr_in\[3\], select [$select getName]"

source [file join [file dirname [info script]] write_netlist.tcl]
