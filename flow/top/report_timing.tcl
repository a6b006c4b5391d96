# Placed-top setup timing at the slow corner for one mode (SIGNOFF_MODE)
set mode $::env(SIGNOFF_MODE)
set report_file $::env(REPORTS_DIR)/place_timing_$mode.rpt

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(TOP_REPORT_DB)
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Paths at the slices' pins rest on the slices' timing views, so they are
# reported apart from the top's own paths.
set slices [get_cells u_slice_*]
group_path -name slice_inputs -to $slices
group_path -name slice_outputs -from $slices

set report [open $report_file w]
puts $report "mode $mode, slow corner, placement parasitics, ideal clocks"
puts $report "worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $report "total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $report "setup violations [sta::endpoint_violation_count max]"
close $report

report_checks -path_delay max -group_path_count 1 -format end >> $report_file
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout input_pins} -digits 1 >> $report_file
