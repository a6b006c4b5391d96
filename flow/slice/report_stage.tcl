# Timing and clock tree of a slice database after the tree, in one mode at one corner
#
# Run through ORFS's 'run' target. SLICE_REPORT_PARASITICS is "placement", "global_routing"
# or a SPEF file. The clock is propagated and the SDC is read with the tree built, so port
# budgets count from the tree's mean arrival as at sign-off.

set corner $::env(SLICE_REPORT_CORNER)
switch $corner {
  slow {
    set libraries $::env(SLOW_LIB_FILES)
  }
  typical {
    set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
  }
  fast {
    set libraries $::env(FAST_LIB_FILES)
  }
  default {
    error "report_stage: unknown corner $corner"
  }
}
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $::env(SLICE_REPORT_DB)
source $::env(LAYER_PARASITICS_FILE)

proc slice_parasitics {} {
  set source $::env(SLICE_REPORT_PARASITICS)
  if {$source in {placement global_routing}} {
    estimate_parasitics -$source
  } else {
    read_spef $source
  }
}

# Parasitics go in ahead of the SDC, which measures the tree's arrivals, and again after
# it, because the timer keeps the reduced nets that it built for that measurement.
slice_parasitics
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
slice_parasitics

# Insertion delay and skew over the register clock pins, SRAMs included, each pin taken
# midway between its early and late arrival
set latencies {}
set arrivals [::clock_arrival::latencies]
if {[dict exists $arrivals clk]} {
  dict for {pin corners} [dict get $arrivals clk] {
    dict for {name seconds} $corners {
      lappend latencies [expr {$seconds * 1e12}]
    }
  }
}
set latencies [lsort -real $latencies]

set report [open $::env(SLICE_REPORT_FILE) w]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $report [format "mode %s corner %s parasitics %s" $::env(SDC_MODE) $corner \
  [file tail $::env(SLICE_REPORT_PARASITICS)]]
puts $report [format "setup WNS %.1f ps TNS %.1f ps endpoints failing %d" \
  [expr {min(0, $setup_slack)}] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::endpoint_violation_count max]]
puts $report [format "hold WNS %.1f ps TNS %.1f ps endpoints failing %d" \
  [expr {min(0, $hold_slack)}] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
  [sta::endpoint_violation_count min]]
if {[llength $latencies]} {
  set minimum [lindex $latencies 0]
  set maximum [lindex $latencies end]
  puts $report [format "clock insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps over %d clock pins" \
    $minimum $maximum [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
    [expr {$maximum - $minimum}] [llength $latencies]]
}
puts $report [format "setup worst slack %.1f ps, hold worst slack %.1f ps" $setup_slack $hold_slack]
close $report

sta::redirect_file_append_begin $::env(SLICE_REPORT_FILE)
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
