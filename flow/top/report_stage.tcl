# Timing and clock figures of the built top at one mode and corner (SIGNOFF_MODE, TOP_REPORT_CORNER)
set mode $::env(SIGNOFF_MODE)
set corner $::env(TOP_REPORT_CORNER)
set parasitics $::env(TOP_REPORT_PARASITICS)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TOP_REPORT_DB)
source $::env(LAYER_PARASITICS_FILE)

# Parasitics come first, so that the SDC's port budgets take the mean arrival
# of the finished tree.
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set slices [get_cells -filter "ref_name == tdi_slice" *]
group_path -name slice_inputs -to $slices
group_path -name slice_outputs -from $slices

set report [open $::env(TOP_REPORT_FILE) w]
puts $report "mode $mode, $corner corner, parasitics: [file tail $parasitics], propagated clocks"
foreach {check side} {setup max hold min} {
  puts $report [format "worst %s slack %.1f ps, total negative slack %.1f ps, violations %d" $check \
    [worst_slack -$side] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]]
}

# Clock figures
# Register latencies are midway between the early and late arrival of the
# active edge. A slice's own registers follow its pin arrival by the
# insertion delay of its view, so the sum is what the top's registers are
# balanced against.
proc top_view_insertion {library} {
  set handle [open $library]
  set view [read $handle]
  close $handle
  set pattern {SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
  set total 0.0
  foreach side {min max} {
    if {![regexp [string map [list SIDE $side] $pattern] $view -> rise fall]} {
      return ""
    }
    set total [expr {$total + $rise + $fall}]
  }
  return [expr {$total / 4.0}]
}

if {$mode eq "func"} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach clock {clk pclk} {
    set values {}
    dict for {pin corners} [dict get $latencies $clock] {
      lappend values [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set mean_$clock $mean
    puts $report [format "clock %s: %d registers, latency min %.1f mean %.1f max %.1f ps, spread %.1f ps" $clock \
      [llength $values] [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
  }

  set insertion [top_view_insertion $::env(SLICE_LIB_[string toupper $corner])]
  set slice_names {}
  foreach slice $slices {
    lappend slice_names [get_full_name $slice]
  }
  foreach slice [lsort $slice_names] {
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $slice/clk] vertices] 0] rise 1]
    set pin_time [sta::time_sta_ui [lindex [dict values [dict get $arrival clk]] 0]]
    if {$insertion ne ""} {
      set inside $insertion
      puts $report [format "clock clk: %s/clk arrival %.1f ps, view insertion %.1f ps, registers at %.1f ps, %+.1f ps from the top's mean" \
        $slice $pin_time $inside [expr {$pin_time + $inside}] [expr {$pin_time + $inside - $mean_clk}]]
    } else {
      puts $report [format "clock clk: %s/clk arrival %.1f ps, view without insertion" $slice $pin_time]
    }
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_256x34" *] -filter "name == clk"] {
    set sram [get_full_name [get_cells -of_objects $pin]]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set pin_time [sta::time_sta_ui [lindex [dict values [dict get $arrival clk]] 0]]
    puts $report [format "clock clk: %s/clk arrival %.1f ps, %+.1f ps from the top's mean" $sram $pin_time \
      [expr {$pin_time - $mean_clk}]]
  }
}
close $report

if {$mode eq "func"} {
  report_clock_skew -setup -include_internal_latency -digits 1 >> $::env(TOP_REPORT_FILE)
}

report_checks -path_delay max -group_path_count 1 -format end >> $::env(TOP_REPORT_FILE)
report_checks -path_delay min -group_path_count 1 -format end >> $::env(TOP_REPORT_FILE)
report_checks -path_delay max -group_path_count 2 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pins} -digits 1 >> $::env(TOP_REPORT_FILE)
report_checks -path_delay min -group_path_count 2 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pins} -digits 1 >> $::env(TOP_REPORT_FILE)
