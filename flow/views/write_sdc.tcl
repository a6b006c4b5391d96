# SDC of one level in one mode from the final database, run through ORFS's 'run' target

set mode $::env(VIEWS_MODE)
if {$mode ni {func mbist shift}} {
  error "write_sdc: unknown mode $mode"
}
suppress_message STA 1212
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The project's SDC measures its port budgets on the built tree and takes its mode from
# SDC_MODE (slice) or SIGNOFF_MODE (top), so the hand-off copy is the timer's write_sdc after
# reading it at the slow corner.
set ::clock_tree_built 1
set ::env(SDC_MODE) $mode
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(VIEWS_CONSTRAINTS)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 3 $::env(VIEWS_SDC)
utl::info FLW 971 "$mode constraints written to [file tail $::env(VIEWS_SDC)]"
