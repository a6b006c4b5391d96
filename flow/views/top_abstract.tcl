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

# The model is written without the SDC's derates, so they are removed before measuring.
unset_timing_derate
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
