name,figure,value
tdi_slice,bench_egress_values_per_cycle,32
tdi_slice,bench_full_end_ns,10513.5
tdi_slice,bench_full_start_ns,6113.5
tdi_slice,bench_idle_end_ns,13955.5
tdi_slice,bench_idle_start_ns,10955.5
tdi_slice,bench_ingress_values_per_cycle,32
tdi_slice,bench_mbist_cycles,2580
tdi_slice,bench_readout_latency_cycles,23
tdi_slice,cell_area_um2,6138.37
tdi_slice,core_area_um2,21040.6
tdi_slice,die_area_um2,21689.8
tdi_slice,excepted_endpoints,0
tdi_slice,exceptions,4
tdi_slice,hold_slack_ns,0.008421
tdi_slice,period_ns,1
tdi_slice,power_mw,47.7463
tdi_slice,setup_slack_ns,0.030693
tdi_slice,synth_cells,41978
tdi_slice,timed_endpoints,43776
tdi_slice,wire_length_um,267250
