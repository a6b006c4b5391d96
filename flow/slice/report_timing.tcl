# Timing of a placed slice in one mode at one corner, from placement parasitics
#
# Run through ORFS's 'run' target, so that the kit's variables are set. SLICE_REPORT_DB is the
# database, SDC_MODE the mode and SLICE_REPORT_CORNER slow or fast; the report goes to
# SLICE_REPORT_FILE.

set corner $::env(SLICE_REPORT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SLICE_REPORT_DB)
read_sdc $::env(SLICE_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report [open $::env(SLICE_REPORT_FILE) w]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $report [format "mode %s corner %s" $::env(SDC_MODE) $corner]
puts $report [format "setup WNS %.1f ps TNS %.1f ps endpoints failing %d" \
  [expr {min(0, $setup_slack)}] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::endpoint_violation_count max]]
puts $report [format "setup worst slack %.1f ps, hold worst slack %.1f ps" $setup_slack $hold_slack]
close $report

report_checks -path_delay max -group_path_count 10 -format end >> $::env(SLICE_REPORT_FILE)
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(SLICE_REPORT_FILE)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(SLICE_REPORT_FILE)
