# Scan insertion on the database: flops swapped for scan flops, chains stitched by location

# The kit's scan flop of the same drive and Vt, or "" for a cell that has none.
# DFFHQN and SDFH both store the inverted D and drive QN, so they share a footprint of pins.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])(_ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    return "SDFHx${drive}${suffix}"
  }
  return ""
}

proc scan_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swap every plain flop (outside the exclude patterns) for its scan twin and tie its SE to
# the scan enable port. odb cannot swap to a master with more pins, so each flop is rebuilt
# under its own name with its own nets.
proc scan_swap_flops {scan_enable {exclude {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]

  set swapped 0
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} {
      if {![$master isBlock] && [$master findMTerm SI] eq "NULL"} {
        lappend missing "[$inst getName] ([$master getName])"
      }
      continue
    }
    set name [$inst getName]
    if {[scan_matches $name $exclude]} {
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan_swap_flops: no master $twin_name"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }

  utl::info FLW 901 "Scan swap: $swapped flops now scan flops."
  foreach flop $missing {
    utl::warn FLW 902 "Scan swap: $flop has no scan twin and stays off the chains."
  }
  return $swapped
}

# Scan flops of the block, minus the exclude patterns
proc scan_flops {{exclude {}}} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![scan_matches [$inst getName] $exclude]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split the flops into horizontal bands of equal count, one a chain. In each band the flops
# of one clock net are stitched together, as a loop that leaves the east end along their lower
# half and comes back along their upper half, so that both ends of every chain lie on the
# east (spine) side and a shift path crosses between gated trees only where a group ends.
proc scan_order_by_location {flops chains} {
  set placed {}
  foreach flop $flops {
    lassign [scan_center $flop] x y
    set clock [[$flop findITerm CLK] getNet]
    set clock_name [expr {$clock eq "NULL" ? "" : [$clock getName]}]
    lappend placed [list $flop $x $y $clock_name]
  }
  set placed [lsort -integer -index 2 $placed]
  set total [llength $placed]

  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set groups [dict create]
    foreach entry [lrange $placed $first $last] {
      dict lappend groups [lindex $entry 3] $entry
    }
    set order {}
    foreach clock_name [lsort [dict keys $groups]] {
      set group [dict get $groups $clock_name]
      set half [expr {[llength $group] / 2}]
      set outward [lsort -integer -decreasing -index 1 [lrange $group 0 [expr {$half - 1}]]]
      set homeward [lsort -integer -increasing -index 1 [lrange $group $half end]]
      foreach entry [concat $outward $homeward] {
        lappend order [lindex $entry 0]
      }
    }
    lappend ordered $order
  }
  return $ordered
}

# Remove the cells (ties, buffers) that drove a port before the chain took it over
proc scan_remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || [[$driver getMaster] isSequential]} {
      return
    }
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Connect one chain: scan input port, SI to QN flop by flop, last QN to the scan output port
proc scan_connect_chain {chain scan_in scan_out} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_in] getNet]
  foreach flop $chain {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $net
    }
  }

  set port [$block findBTerm $scan_out]
  set old [$port getNet]
  if {$old ne $net} {
    $port disconnect
    $port connect $net
    scan_remove_dead_drivers $old
  }
}

# Stitch all scan flops into chains of at most max_length flops, the ports named by
# format strings such as "scan_in\[%d\]"
proc scan_stitch_by_location {chains max_length scan_in_format scan_out_format {exclude {}}} {
  set flops [scan_flops $exclude]
  if {[llength $flops] > $chains * $max_length} {
    error "scan_stitch_by_location: [llength $flops] flops do not fit $chains chains of $max_length"
  }
  set index 0
  foreach chain [scan_order_by_location $flops $chains] {
    scan_connect_chain $chain [format $scan_in_format $index] [format $scan_out_format $index]
    utl::info FLW 903 "Scan chain $index: [llength $chain] flops."
    incr index
  }
}
