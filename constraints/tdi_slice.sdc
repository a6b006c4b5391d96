# tdi_slice timing constraints, in ps and fF

# Mode and view
# The flow runs without case analysis on scan_en and scan_mode, so that placement and
# repair also see the shift paths. The abstract view leaves the driving cells out,
# because a timing model would otherwise count them into every arc.
set sdc_mode flow
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
set sdc_view full
if {[info exists ::env(SDC_VIEW)]} {
  set sdc_view $::env(SDC_VIEW)
}
if {$sdc_mode ni {flow func mbist shift}} {
  error "tdi_slice.sdc: unknown mode $sdc_mode"
}

# Core clock
if {$sdc_mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period 1000
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its delays and checks carry 10% instead of 5%.
set sram_cells [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
  set_timing_derate -early 1.10 -cell_check $sram_cells
  set_timing_derate -late 1.10 -cell_check $sram_cells
}

# Test mode
# Functional and BIST modes hold the scan enable and the clock gates' test enable low.
# Shift holds both high, which forces every clock gate on.
if {$sdc_mode in {func mbist}} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} elseif {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# Ports by interface
set ingress_in     [get_ports {in_valid in_data[*] in_tag[*]}]
set ingress_out    [get_ports in_ready]
set descriptor_in  [get_ports {desc_rsp_valid desc_rsp_empty desc_rsp_data[*]}]
set descriptor_out [get_ports {desc_req desc_op[*] desc_carrier[*] desc_wdata[*]}]
set readout_in     [get_ports {rd_strobe rd_carrier[*] rd_port}]
set readout_out    [get_ports {rd_avail[*] out_valid out_drop out_port out_data[*] out_tag[*]}]
set config_in      [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set config_out     [get_ports {cfg_done cfg_error cfg_rdata[*]}]
set bist_in        [get_ports {bist_mode bist_valid bist_write bist_addr[*] bist_data bist_check bist_clear}]
set bist_out       [get_ports {bist_fail[*]}]
set control_in     [get_ports {rst_n slice_id[*]}]
set status_out     [get_ports {status_enabled status_busy}]
set test_in        [get_ports {scan_en scan_mode}]
set scan_in        [get_ports {scan_in[*]}]
set scan_out       [get_ports {scan_out[*]}]

set station_inputs  [list {*}$ingress_in {*}$descriptor_in {*}$readout_in {*}$config_in {*}$bist_in {*}$control_in {*}$test_in]
set station_outputs [list {*}$ingress_out {*}$descriptor_out {*}$readout_out {*}$config_out {*}$bist_out {*}$status_out]

# Drivers and loads
# Every input is driven by a repeater of the top in the spine, and every output drives
# about 90 um of spine wire into such a repeater (90 um x 0.18 fF/um + 0.5 fF).
if {$sdc_view ne "abstract"} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [list {*}$station_inputs {*}$scan_in]
}
set_load 17 [list {*}$station_outputs {*}$scan_out]

# Port budgets
# Each port meets a register of the top (ingress station, descriptor memory capture,
# scheduler strobe, register file, BIST command pipeline) that sits in the spine within
# about 90 um of wire (30 um across the spine plus 60 um along the pin edge). Figures are
# the kit's RVT cells at SS for the late side and at FF for the early side:
#   input -max   clock to QN of DFFHQNx2 83, the repeater's extra delay into 90 um of wire
#                25 (70 against the 45 that the driving cell already adds), wire 0.5 R C 15,
#                5% derate 6, station clock against the slice's mean arrival 30: 159 -> 160
#   input -min   clock to QN at FF 37 x 0.95, no wire, skew -30: 5
#   output -max  wire 15, repeater 45, a two-level AO22 select in front of the top's
#                register 87, its setup 9, derate 7, skew 30: 193 -> 200
#   output -min  repeater at FF 25 x 0.95, less the register's hold 7 and the skew 30: -15
# The 30 ps of skew is the port-register window that sign-off holds each level to.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 160 $station_inputs
set_input_delay {*}$outside -min 5 $station_inputs
set_output_delay {*}$outside -max 200 $station_outputs
set_output_delay {*}$outside -min -15 $station_outputs

# Scan ports
# In shift the chains run from the chip's test controller (5 ns each way) through about
# 270 um of the top's spine, three repeated 90 um stages of 70 + 15 ps: 5000 + 255 + 30
# -> 5300 late, and 3 x 23 x 0.95 - 30 -> 35 early. In the other modes the scan ports are
# quiet and keep the station budget, so that every port stays timed.
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$outside -max 5300 $scan_in
  set_input_delay {*}$outside -min 35 $scan_in
  set_output_delay {*}$outside -max 5300 $scan_out
  set_output_delay {*}$outside -min 35 $scan_out
} else {
  set_input_delay {*}$outside -max 160 $scan_in
  set_input_delay {*}$outside -min 5 $scan_in
  set_output_delay {*}$outside -max 200 $scan_out
  set_output_delay {*}$outside -min -15 $scan_out
}
