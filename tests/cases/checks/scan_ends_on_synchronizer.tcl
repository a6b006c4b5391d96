# Bad netlist for the scan-chains selftest: the first stage of a synchronizer is taken out of
# its chain and put at the end of the chain of scan_out[34]
read_db $::env(CASE_DB_IN)
set block [ord::get_db_block]

set stage ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match "*u_sync_clk.meta*" [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
    set stage $inst
    break
  }
}
if {$stage eq ""} {
  error "no synchronizer first stage with a scan input"
}

# Close the chain around it. The next flop's scan input can sit behind hold buffers, so the
# stage's output is followed through buffers to it.
set before [[$stage findITerm SI] getNet]
set after [[$stage findITerm QN] getNet]
set frontier [list $after]
set moved 0
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect $before
      incr moved
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend frontier [[$inst findITerm Y] getNet]
    }
  }
}
if {$moved == 0} {
  error "no scan input follows [$stage getName]"
}
[$stage findITerm SI] disconnect

# The port buffer of scan_out[34] now takes the stage's output, and the chain's last flop
# feeds the stage.
set port_net [[$block findBTerm "scan_out\[34\]"] getNet]
set buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq ""} {
  error "scan_out\[34\] has no port buffer"
}
set last [[$buffer findITerm A] getNet]
[$stage findITerm SI] connect $last
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $after
puts "[$stage getName] ends the chain of scan_out\[34\]"

source [file join [file dirname [info script]] write_netlist.tcl]
