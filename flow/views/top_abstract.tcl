# LEF and one corner's timing view of the final top, run through ORFS's 'run' target
#
# Each corner runs in a session of its own, as the slice's views do: with several corners
# loaded, every view takes the slow corner's clock-to-output.

set corner $::env(VIEWS_CORNER)
switch $corner {
  slow {
    set cells $::env(WC_NLDM_LIB_FILES)
  }
  typical {
    set cells $::env(TC_NLDM_LIB_FILES)
  }
  fast {
    set cells $::env(BC_NLDM_LIB_FILES)
  }
  default {
    error "top_abstract: unknown corner $corner"
  }
}
suppress_message STA 1212
foreach library [concat $cells $::env(VIEWS_MACRO_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Constraints of the functional mode
# The top's SDC has no abstract variant, so its set_driving_cell commands are skipped while
# it is read. A timing model would otherwise count the driver into every arc. The SPEF is
# read again afterwards because the SDC's arrival measurement leaves reduced nets behind.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEWS_CONSTRAINTS)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

set directory $::env(VIEWS_DIR)
set view $directory/tdi_top_$corner.lib
write_timing_model -library_name tdi_top_$corner -cell_name tdi_top $view

# Clock-to-output range of the view, at its smallest load
set handle [open $view]
set text [read $handle]
close $handle
set outputs {}
foreach {block values} [regexp -all -inline \
    {timing_type : rising_edge;\s*cell_rise\([^)]*\) \{\s*(?:index_1\([^)]*\);\s*)?values\("([-\d.]+)} $text] {
  lappend outputs $values
}
if {![llength $outputs]} {
  error "top_abstract: $view has no clock-to-output arc"
}
utl::info FLW 970 [format "%s view: clock to output %.1f to %.1f ps over %d arcs" \
  $corner [tcl::mathfunc::min {*}$outputs] [tcl::mathfunc::max {*}$outputs] [llength $outputs]]

# Clock-tree arcs
# write_timing_model takes each arc from the sink with the extreme latency, but when that sink
# is a slice it leaves out the slice's own tree, so the top's max arc on clk ends at the slices'
# clock pins (251 ps at SS, below the min arc of 532 ps). Both arcs of every clock are
# therefore measured over the clock pins of the registers, SRAMs and slices, each slice pin
# with its view's own clock-tree arc added, and written into the view in place of the tool's.
set rise_value {\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\);}
set fall_value {\s*\}\s*cell_fall\(scalar\) \{\s*values\("([\d.]+)"}
set handle [open $::env(VIEWS_SLICE_LIB)]
set slice_text [read $handle]
close $handle
set slice_arcs {}
foreach side {min max} {
  if {![regexp "timing_type : ${side}_clock_tree_path;$rise_value$fall_value" $slice_text -> rise fall]} {
    error "top_abstract: $::env(VIEWS_SLICE_LIB) has no $side clock-tree arc"
  }
  dict set slice_arcs $side rise $rise
  dict set slice_arcs $side fall $fall
}

proc views_clock_tree {clock slice_arcs} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    if {[::clock_arrival::active_edge $vertex] eq ""} {
      continue
    }
    set master [[[$pin instance] cell] name]
    foreach edge {rise fall} {
      foreach side {min max} {
        dict for {key seconds} [::clock_arrival::edges $vertex $edge $side] {
          lassign $key name path_corner source
          if {$name ne $clock || $source ne $edge} {
            continue
          }
          set value [sta::time_sta_ui $seconds]
          if {$master eq "tdi_slice"} {
            set value [expr {$value + [dict get $slice_arcs $side $edge]}]
          }
          if {![dict exists $found $side $edge] || [tcl::mathfunc::$side $value [dict get $found $side $edge]] == $value} {
            dict set found $side $edge $value
          }
        }
      }
    }
  }
  return $found
}

# Setup and hold arcs under on-chip variation
# write_timing_model also writes every setup and hold arc without the derates, so each data
# input's worst path is searched from the port twice, with the SDC's derates and without
# them, and the arc is moved by the difference of the two slacks. The difference leaves the
# SDC's exceptions, the clock uncertainty and the edge times as the model counted them. The
# arrival at each port is zero against its arc's clock for both searches. A port with an arc
# and no path in the search, or an arc that the derates shorten, stops the stage.
set handle [open $view]
set text [read $handle]
close $handle
set port_of {}
foreach port [get_ports *] {
  dict set port_of [get_full_name $port] $port
}
set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    dict set clock_of_port [get_full_name $source] [get_name $clock]
  }
}
set arc_pattern {timing\(\) \{\s*related_pin : "([^"]+)";\s*timing_type : (setup_rising|hold_rising);\s*rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([-\d.]+)"\);}
set arcs {}
foreach {whole name} [regexp -all -inline {\n\s*pin\("([^"]+)"\) \{} $text] {
  set start [string first "pin(\"$name\") \{" $text]
  set end [string first "pin(\"" $text [expr {$start + 5}]]
  if {$end < 0} {
    set end [string length $text]
  }
  foreach {match related type rise fall} [regexp -all -inline $arc_pattern [string range $text $start $end]] {
    if {![dict exists $clock_of_port $related]} {
      error "top_abstract: $name has an arc to $related, which is no clock's source"
    }
    dict set arcs $name $type [list $related $rise $fall]
  }
}
if {![dict size $arcs]} {
  error "top_abstract: $view has no setup or hold arc"
}
dict for {name groups} $arcs {
  set related [lindex [dict values $groups] 0 0]
  set_input_delay 0 -clock [dict get $clock_of_port $related] [dict get $port_of $name]
}
proc views_port_slacks {arcs} {
  set slacks {}
  dict for {name groups} $arcs {
    dict for {type group} $groups {
      set side [expr {$type eq "setup_rising" ? "max" : "min"}]
      foreach edge {rise fall} {
        set paths [find_timing_paths -${edge}_from [dict get $::port_of $name] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {![llength $paths]} {
          error "top_abstract: $name has a $type $edge arc and no path in the search"
        }
        dict set slacks $name $type $edge [sta::time_sta_ui [[lindex $paths 0] slack]]
      }
    }
  }
  return $slacks
}
set derated [views_port_slacks $arcs]

# The model is written without the SDC's derates, so they are removed before measuring.
unset_timing_derate
set nominal [views_port_slacks $arcs]
set rewritten 0
set longest 0.0
set longest_arc ""
dict for {name groups} $arcs {
  set start [string first "pin(\"$name\") \{" $text]
  set end [string first "pin(\"" $text [expr {$start + 5}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set block [string range $text $start [expr {$end - 1}]]
  dict for {type group} $groups {
    lassign $group related rise fall
    set values {}
    foreach edge {rise fall} written [list $rise $fall] {
      set change [expr {[dict get $nominal $name $type $edge] - [dict get $derated $name $type $edge]}]
      if {$change < -0.5} {
        error [format "top_abstract: the derates shorten the %s %s %s arc by %.1f ps" $name $type $edge [expr {-$change}]]
      }
      if {$change > $longest} {
        set longest $change
        set longest_arc "$name $type $edge"
      }
      lappend values [format %.5f [expr {$written + $change}]]
      incr rewritten
    }
    set pattern [string map [list TYPE $type] {(timing_type : TYPE;\s*rise_constraint\(scalar\) \{\s*values\(")[-\d.]+("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")[-\d.]+}]
    if {![regsub $pattern $block "\\1[lindex $values 0]\\2[lindex $values 1]" block]} {
      error "top_abstract: $name $type arc not found again"
    }
  }
  set text [string replace $text $start [expr {$end - 1}] $block]
}
utl::info FLW 973 [format "%s view: %d setup and hold arcs moved by the derates, largest +%.1f ps (%s)" \
  $corner $rewritten $longest $longest_arc]
sta::worst_slack_cmd max
sta::worst_slack_cmd min
foreach clock {clk pclk} {
  set start [string first "\n    pin(\"$clock\") \{" $text]
  set end [string first "\n    \}\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "top_abstract: $view has no pin $clock"
  }
  set group [string range $text $start $end]
  set arcs [views_clock_tree $clock $slice_arcs]
  foreach side {min max} {
    foreach edge {rise fall} {
      if {![dict exists $arcs $side $edge]} {
        error "top_abstract: no $edge arrival of $clock at any sink"
      }
      set pattern "${side}_clock_tree_path;$rise_value"
      if {$edge eq "fall"} {
        append pattern $fall_value
      }
      set found [regexp -indices -inline $pattern $group]
      if {![llength $found]} {
        error "top_abstract: $view has no $side clock-tree arc on $clock"
      }
      lassign [lindex $found end] low high
      set written [string range $group $low $high]
      set measured [format %.5f [dict get $arcs $side $edge]]
      set group [string replace $group $low $high $measured]
      utl::info FLW 972 "$corner view: $clock ${side}_clock_tree_path $edge $measured ps, written by the tool as $written"
    }
  }
  if {[dict get $arcs min rise] > [dict get $arcs max rise]} {
    error "top_abstract: $clock min clock-tree arc above its max"
  }
  set text [string replace $text $start $end $group]
}
set handle [open $view w]
puts -nonewline $handle $text
close $handle

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $directory/tdi_top.lef
}
