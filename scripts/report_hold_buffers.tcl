# Hold buffers of a database by what they feed: SRAM inputs, scan inputs or functional pins
read_db $::env(HOLD_REPORT_DB)
set block [ord::get_db_block]

# Repair names its hold buffers hold<N>, inside the hierarchy of the pin it repairs
proc hold_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[regexp {(^|/)hold[0-9]+$} [$inst getName]] && ![$master isSequential]
                && [llength [$inst getITerms]] <= 4}]
}

# Sinks at the end of a hold buffer's chain, one class for each
proc hold_class {inst} {
  set pending [list $inst]
  set seen [dict create]
  set classes {}
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set sink [$load getInst]
        if {[hold_buffer $sink]} {
          lappend pending $sink
        } elseif {[[$sink getMaster] isBlock]} {
          lappend classes sram
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          lappend classes scan
        } else {
          lappend classes functional
        }
      }
      if {[llength [[$output getNet] getBTerms]]} {
        lappend classes functional
      }
    }
  }
  foreach class {sram scan functional} {
    if {$class in $classes} {
      return $class
    }
  }
  return unknown
}

# Only the first buffer of each chain is classified; its followers take its class.
set counts [dict create sram 0 scan 0 functional 0 unknown 0]
set total 0
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} {
    continue
  }
  incr total
  set first 1
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set driver [[$input getNet] getFirstOutput]
      if {$driver ne "NULL" && [hold_buffer [$driver getInst]]} {
        set first 0
      }
    }
  }
  if {!$first} {
    continue
  }
  dict incr counts [hold_class $inst]
}

# Chain members are counted with the class of the chain they start
set classified [dict create sram 0 scan 0 functional 0 unknown 0]
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} {
    continue
  }
  set start $inst
  for {set depth 0} {$depth < 100} {incr depth} {
    set previous ""
    foreach input [$start getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set driver [[$input getNet] getFirstOutput]
        if {$driver ne "NULL" && [hold_buffer [$driver getInst]]} {
          set previous [$driver getInst]
        }
      }
    }
    if {$previous eq ""} {
      break
    }
    set start $previous
  }
  dict incr classified [hold_class $start]
}
if {[dict get $classified unknown] > 0} {
  error "hold buffers: [dict get $classified unknown] feed no pin that could be classed"
}
utl::info FLW 970 [format "Hold buffers: %d; SRAM inputs %d, scan paths %d, functional paths %d (chains: %d, %d, %d)" \
  $total [dict get $classified sram] [dict get $classified scan] [dict get $classified functional] \
  [dict get $counts sram] [dict get $counts scan] [dict get $counts functional]]
