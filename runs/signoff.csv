name,figure,value
tdi_slice,bench_egress_values_per_cycle,32
tdi_slice,bench_full_end_ns,10513.5
tdi_slice,bench_full_start_ns,6113.5
tdi_slice,bench_idle_end_ns,13955.5
tdi_slice,bench_idle_start_ns,10955.5
tdi_slice,bench_ingress_values_per_cycle,32
tdi_slice,bench_mbist_cycles,2580
tdi_slice,bench_readout_latency_cycles,23
tdi_slice,cell_area_um2,6203.98
tdi_slice,core_area_um2,22043
tdi_slice,die_area_um2,22707.4
tdi_slice,excepted_endpoints,0
tdi_slice,exceptions,4
tdi_slice,hold_slack_ns,0.003834
tdi_slice,period_ns,1
tdi_slice,power_mw,47.7757
tdi_slice,setup_slack_ns,0.018122
tdi_slice,synth_cells,40827
tdi_slice,timed_endpoints,43782
tdi_slice,wire_length_um,267967
tdi_top,bench_egress_values_per_cycle,32
tdi_top,bench_full_end_ns,10513.5
tdi_top,bench_full_start_ns,6113.5
tdi_top,bench_idle_end_ns,13955.5
tdi_top,bench_idle_start_ns,10955.5
tdi_top,bench_ingress_values_per_cycle,32
tdi_top,bench_mbist_cycles,2580
tdi_top,bench_readout_latency_cycles,23
tdi_top,cell_area_um2,2879.36
tdi_top,core_area_um2,105476
tdi_top,die_area_um2,105620
tdi_top,excepted_endpoints,644
tdi_top,exceptions,12
tdi_top,hold_slack_ns,0.004592
tdi_top,max_delays_ns,1
tdi_top,period_ns,1
tdi_top,power_mw,214.913
tdi_top,setup_slack_ns,0.006016
tdi_top,synth_cells,16110
tdi_top,timed_endpoints,22404
tdi_top,wire_length_um,267772
