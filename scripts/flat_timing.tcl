# Flat timing of tdi_top with the four slices' netlists, one mode and one corner; run with sta
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set start [clock seconds]
fconfigure stdout -buffering line
proc progress {step} {
  puts "flat timing $::mode $::corner: $step at [expr {[clock seconds] - $::start}] s"
}

# Liberty
# The clock gate's falling arc carries a condition that makes OpenSTA drop its
# unconditional arc once ENA or SE is held high (SE = scan_mode in shift), which
# leaves every register behind the gate unclocked. A run-time copy of the
# sequential library without that condition is read instead.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $library_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_*.lib.gz]] {
    read_liberty $lib
  }
  set sequential [glob $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
  set channel [open $sequential]
  set text [read $channel]
  close $channel
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    error "no conditional clock gate arc found in $sequential"
  }
  set mended [file rootname $report_file]_[file tail $sequential]
  set channel [open $mended w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $mended
  file delete $mended
}
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeram7_256x34.lib

# Netlists
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tdi_top
set slices [get_cells -filter "ref_name == tdi_slice" *]
if {[llength $slices] != 4} {
  error "tdi_top has [llength $slices] slice instances, not 4"
}

# Parasitics
# Each slice copy takes the slice's own parasitics under its instance path.
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
  }
}
read_parasitics
progress "parasitics read"

# Constraints
# The top's SDC sets the port budgets against the mean clock arrival, so the
# clocks are marked as built before it is read. It derates only the descriptor
# SRAMs, and the slices' banks get the same 10% here as in the slice's SDC,
# because they too have a typical view only. The parasitics are read ahead of
# the SDC, and the SDC sets its port loads before its first arrival query, which
# fixes each net's reduced model, so every load is in that model.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# Port budgets
# The top's SDC counts its port budgets from the mean clock arrival at the top's own
# registers: sign-off measures it so at the top, where the slices are blocks, and the
# integration notes give that figure to the chip. Read flat, the slices' registers would
# join the mean and move every port budget later (34 ps at SS on top-final-7), which is
# not the budget the block states. So once the SDC has sourced sign-off's arrival helper,
# its register list is cut to the registers outside the slices.
proc flat_top_registers_only {} {
  if {[info commands ::clock_arrival::latencies_flat] ne ""} {
    rename ::clock_arrival::latencies_flat {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::latencies_flat
  proc ::clock_arrival::latencies {{skip {}}} {
    set kept {}
    dict for {clock pins} [::clock_arrival::latencies_flat $skip] {
      dict for {pin corners} $pins {
        if {![string match u_slice_* [sta::get_full_name $pin]]} {
          dict set kept $clock $pin $corners
        }
      }
    }
    if {![dict size $kept]} {
      error "flat timing: no register outside the slices for the port budgets"
    }
    return $kept
  }
  incr ::flat_helper_cut
}
set ::flat_helper_cut 0
rename source flat_source
proc source {args} {
  set result [uplevel 1 [list flat_source {*}$args]]
  if {[lindex $args end] eq "/opt/signoff/sdc.tcl"} {
    flat_top_registers_only
  }
  return $result
}
flat_source $::env(FLAT_SDC)
rename source {}
rename flat_source source
if {$::flat_helper_cut == 0} {
  error "flat timing: the SDC did not source sign-off's arrival helper, so its port budgets have no known reference"
}
set port_reference_ps [expr {[mean_clock_arrival clk] * 1.0}]
set bank_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 $bank_cells
set_timing_derate -cell_delay -late 1.10 $bank_cells
set_timing_derate -cell_check -early 1.10 $bank_cells
set_timing_derate -cell_check -late 1.10 $bank_cells
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
progress "constraints read"

# Annotation
# A driver without any load (an unread input port) has no wire and is not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    lappend unannotated $name
    continue
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    continue
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      lappend unannotated $name
      break
    }
  }
  $pins finish
}

progress "annotation checked"

# Slack
set setup_ns [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_ns [expr {[sta::worst_slack_cmd min] * 1e9}]
set setup_violations [sta::endpoint_violation_count max]
set hold_violations [sta::endpoint_violation_count min]

# Paths across the slice boundary
# The timer frees the paths of one search at the next, so each slack is read at once.
set boundary [get_pins -of_objects $slices]
proc crossing_slack_ns {side} {
  set paths [find_timing_paths -path_delay $side -through $::boundary -group_path_count 1]
  if {[llength $paths] == 0} {
    return Inf
  }
  return [expr {[[lindex $paths 0] slack] * 1e9}]
}
set crossing_setup_ns [crossing_slack_ns max]
set crossing_hold_ns [crossing_slack_ns min]

progress "slack found"

# Clock insertion at every register and SRAM clock pin of both levels
set groups {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [lmap clock $clocks {get_name $clock}] clk] < 0} {
    continue
  }
  set name [get_full_name $pin]
  set level top
  regexp {^(u_slice_\d)/} $name -> level
  set kind [expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? "sram" : "register"}]
  set early [sta::time_ui_sta [get_property $pin arrival_min_rise]]
  set late [sta::time_ui_sta [get_property $pin arrival_max_rise]]
  dict lappend groups "$level $kind" [list [expr {$early * 1e12}] [expr {$late * 1e12}]]
}
set insertion_rows {}
set all_early {}
set all_late {}
foreach key [lsort [dict keys $groups]] {
  set early [lmap pair [dict get $groups $key] {lindex $pair 0}]
  set late [lmap pair [dict get $groups $key] {lindex $pair 1}]
  lappend all_early {*}$early
  lappend all_late {*}$late
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  lappend insertion_rows [format "%-18s %6d %9.1f %9.1f %9.1f" $key [llength $late] \
    [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
}
set insertion_min_ns [expr {[tcl::mathfunc::min {*}$all_early] / 1e3}]
set insertion_max_ns [expr {[tcl::mathfunc::max {*}$all_late] / 1e3}]
set skew_ns [expr {([tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_late]) / 1e3}]

progress "insertion measured"

# Report
set report [open $report_file w]
puts $report "flat timing of tdi_top, mode $mode, corner $corner"
puts $report "netlists: $::env(FLAT_TOP_NETLIST), $::env(FLAT_SLICE_NETLIST) (u_slice_0 to u_slice_3)"
puts $report "parasitics: $::env(FLAT_TOP_SPEF), $::env(FLAT_SLICE_SPEF) under each slice"
puts $report [format "port budgets against the mean clk arrival at the top's own registers: %.1f ps" $port_reference_ps]
puts $report ""
puts $report [format "worst setup slack      %9.3f ns (%d endpoints violated)" $setup_ns $setup_violations]
puts $report [format "worst hold slack       %9.3f ns (%d endpoints violated)" $hold_ns $hold_violations]
puts $report [format "across slices, setup   %9.3f ns" $crossing_setup_ns]
puts $report [format "across slices, hold    %9.3f ns" $crossing_hold_ns]
puts $report "unannotated loaded nets [llength $unannotated] [lrange $unannotated 0 9]"
puts $report ""
puts $report "clk insertion (ps) at the registers and SRAMs"
puts $report [format "%-18s %6s %9s %9s %9s" group pins early mean late]
foreach row $insertion_rows {
  puts $report $row
}
puts $report [format "skew across both levels %.1f ps" [expr {$skew_ns * 1e3}]]
puts $report ""
close $report

set digits {-digits 1 -fields {slew cap fanout}}
report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full_clock_expanded {*}$digits >> $report_file
report_checks -path_delay min -group_path_count 1 -sort_by_slack -format full_clock_expanded {*}$digits >> $report_file
report_checks -path_delay max -through $boundary -group_path_count 10 -endpoint_path_count 1 -format summary >> $report_file
report_checks -path_delay min -through $boundary -group_path_count 10 -endpoint_path_count 1 -format summary >> $report_file
report_checks -path_delay max -through $boundary -format full_clock_expanded {*}$digits >> $report_file
report_checks -path_delay min -through $boundary -format full_clock_expanded {*}$digits >> $report_file

# One line for the driver
puts [format "FLAT %s %s setup %.4f hold %.4f cross_setup %.4f cross_hold %.4f unannotated %d insertion %.4f %.4f skew %.4f seconds %d" \
  $mode $corner $setup_ns $hold_ns $crossing_setup_ns $crossing_hold_ns [llength $unannotated] \
  $insertion_min_ns $insertion_max_ns $skew_ns [expr {[clock seconds] - $start}]]
