# Standard-cell power of tdi_top over one workload window, from the gate-level VCD; run with sta
set window $::env(POWER_WINDOW)
set start [clock seconds]

# Liberty at the typical corner
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach lib [lsort [glob $library_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_TT_nldm_*.lib.gz]] {
    read_liberty $lib
  }
  read_liberty [glob $library_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib]
}
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeram7_256x34.lib

# Netlists and parasitics
read_verilog $::env(POWER_SLICE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design tdi_top
read_spef $::env(POWER_TOP_SPEF)
foreach slice [get_cells -filter "ref_name == tdi_slice" *] {
  read_spef -path [get_full_name $slice] $::env(POWER_SLICE_SPEF)
}

# Port drivers and loads
# The functional SDC gives the drivers and loads. Its clocks are then deleted,
# because OpenSTA would run every pin of a clock network at the SDC's rate and
# so hide the gating that the idle window is about. read_vcd needs some clock,
# so a virtual one stands in.
set ::env(SIGNOFF_MODE) func
source $::env(POWER_SDC)
delete_clock [all_clocks]
create_clock -name workload -period 1000

# Activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated]} {
  set annotated 0
}
if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
  set unannotated 0
}

# Power
# The SRAMs are taken out of both windows whole (internal, leakage and the
# switching of the nets they drive). The nets into them stay with the cells
# that drive them.
set scene [sta::cmd_scene]
lassign [lrange [sta::design_power $scene] 0 3] internal switching leakage total
set sram_total 0.0
set sram_leakage 0.0
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
foreach sram $srams {
  set power [sta::instance_power $sram $scene]
  set sram_total [expr {$sram_total + [lindex $power 3]}]
  set sram_leakage [expr {$sram_leakage + [lindex $power 2]}]
}
set cells [expr {$total - $sram_total}]
set cells_leakage [expr {$leakage - $sram_leakage}]

set report [open $::env(POWER_REPORT) w]
puts $report "tdi_top power at the typical corner, window $window"
puts $report "activity: $::env(POWER_VCD) (scope $::env(POWER_SCOPE))"
puts $report $annotation
puts $report [format "internal %.4f mW, switching %.4f mW, leakage %.4f mW, total %.4f mW" \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
puts $report [format "%d SRAMs %.4f mW, standard cells %.4f mW (leakage %.4f mW)" [llength $srams] \
  [expr {$sram_total * 1e3}] [expr {$cells * 1e3}] [expr {$cells_leakage * 1e3}]]
close $report
report_power >> $::env(POWER_REPORT)

puts [format "POWER cells_mw %.6f sram_mw %.6f total_mw %.6f cells_leakage_mw %.6f srams %d annotated %d unannotated %d seconds %d" \
  [expr {$cells * 1e3}] [expr {$sram_total * 1e3}] [expr {$total * 1e3}] [expr {$cells_leakage * 1e3}] \
  [llength $srams] $annotated $unannotated [expr {[clock seconds] - $start}]]
