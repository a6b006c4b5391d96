# tdi_top constraints (ps, fF) for the modes func, mbist and shift, and for the flow

# The flow reads this file with no mode set: func clocks, and scan_en and
# scan_mode left free so that repair sees the shift paths too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func mbist shift flow}} {
  error "tdi_top.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# clocks
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1000
}
set pclk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The descriptor SRAMs have a typical view only, so they take 10% where the
# cells take 5%.
set sram_cells [get_lib_cells */fakeram7_256x34]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_timing_derate -cell_check -early 1.10 $sram_cells
set_timing_derate -cell_check -late 1.10 $sram_cells

# The slices' views are early at their outputs. Flat timing of top-final-10, both levels
# extracted, put the slice outputs' arrival at the top's first loads a median 7.9 ps later
# than the views did at SS (3,197 loads; up to 25.5 ps on bist_fail, whose paths have more
# than 140 ps to spare; 7.4 to 8.3 ps on desc_carrier, the only outputs within 60 ps of
# their limit), and the slower edge made the gate behind 4.2 ps slower. The flow therefore
# takes the slices' late arcs 3% longer than the cells' 5% (about 17 ps on a 570 ps clock
# to output). Sign-off and flat timing read this file in a mode and take the views as
# written.
if {$mode eq "flow"} {
  set slice_cells [get_lib_cells */tdi_slice]
  if {![llength $slice_cells]} {
    error "tdi_top.sdc: no tdi_slice view loaded"
  }
  set_timing_derate -cell_delay -late 1.08 $slice_cells
}

# test mode
# func and mbist hold both test pins low, shift holds both high.
switch $mode {
  func -
  mbist {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
  }
  shift {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
  }
}

# drivers and loads
set data_inputs [get_ports -filter "direction == input" {in* ldpc* apb_* scan_*}]
set reset_inputs [get_ports {rst_n presetn}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $reset_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_load 4 [get_ports -filter "direction == output" {in* ldpc* scan_*}]
set_load 8 [get_ports -filter "direction == output" apb_*]

set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# ingress, demapper side (clk)
set ingress_inputs [get_ports -filter "direction == input" in*]
set ingress_outputs [get_ports -filter "direction == output" in*]
set_input_delay {*}$core_clock -max 400 $ingress_inputs
set_input_delay {*}$core_clock -min 0 $ingress_inputs
set_output_delay {*}$core_clock -max 400 $ingress_outputs
set_output_delay {*}$core_clock -min 0 $ingress_outputs

# LDPC egress (clk)
set egress_inputs [get_ports -filter "direction == input" ldpc*]
set egress_outputs [get_ports -filter "direction == output" ldpc*]
set_input_delay {*}$core_clock -max 500 $egress_inputs
set_input_delay {*}$core_clock -min 0 $egress_inputs
set_output_delay {*}$core_clock -max 500 $egress_outputs
set_output_delay {*}$core_clock -min 0 $egress_outputs

# APB (pclk)
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# scan pins
# The last top chain (scan_in[35]) starts with the pclk flops, so its input is
# timed against pclk. The other scan pins are timed against clk.
set scan_inputs [get_ports {scan_in[*]}]
set core_scan_inputs [get_ports {scan_in[*]} -filter "name != scan_in\[35\]"]
set apb_scan_input [get_ports {scan_in[35]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock -max 5000 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_input_delay {*}$apb_clock -max 5000 $apb_scan_input
set_input_delay {*}$apb_clock -min 0 $apb_scan_input
set_output_delay {*}$core_clock -max 5000 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs

# The flow times scan_en and scan_mode from the pin's clock edge, which holds
# their trees within the crossing bound where they reach pclk flops.
if {$mode eq "flow"} {
  set_input_delay {*}$core_clock 0 [get_ports {scan_en scan_mode}]
}

switch $mode {
  func -
  mbist {
    # The test controller drives scan_in and reads scan_out only while
    # scan_en is high, and these modes hold it low.
    set_false_path -from $scan_inputs
    set_false_path -to $scan_outputs
  }
  flow {
    # Shift runs at 10 ns, so the scan pins on clk get ten core cycles here,
    # with the hold check kept on the launching edge.
    set_multicycle_path -setup 10 -from $core_scan_inputs
    set_multicycle_path -hold 9 -from $core_scan_inputs
    set_multicycle_path -setup 10 -to $scan_outputs
    set_multicycle_path -hold 9 -to $scan_outputs
  }
}

# resets
# Both resets are asserted asynchronously at the pins and reach the logic only
# through the synchronizers (and their scan bypass), so they are bounded like
# crossings and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# clk and pclk crossings
# The APB request and acknowledge toggles pass two-flop synchronizers and the
# held address, data and read data are stable while they are sampled, so each
# crossing is bounded to 1 ns and has no hold check. In shift the test
# controller drives both clocks from its own shift clock, so there they are
# timed together like one clock.
if {$mode ne "shift"} {
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}
