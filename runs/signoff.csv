name,figure,value
msp,bench_cycles_per_crossing,4
msp,bench_latency_cycles,28
msp,bench_traffic_end_ns,110229
msp,bench_traffic_start_ns,97456
msp,cell_area_um2,2.42024e+06
msp,core_area_um2,4.50891e+06
msp,core_aspect,1.60074
msp,die_area_um2,4.60413e+06
msp,excepted_endpoints,4228
msp,exceptions,10
msp,hold_slack_ns,0.093403
msp,max_delays_ns,6.25
msp,period_ns,6.25
msp,power_mw,174.275
msp,setup_slack_ns,0.169273
msp,synth_cells,121952
msp,timed_endpoints,110230
msp,wire_length_um,1.16947e+07
msp_eco,bench_cycles_per_crossing,4
msp_eco,bench_latency_cycles,28
msp_eco,bench_traffic_end_ns,295829
msp_eco,bench_traffic_start_ns,289456
msp_eco,cell_area_um2,2.42024e+06
msp_eco,core_area_um2,4.50891e+06
msp_eco,core_aspect,1.60074
msp_eco,die_area_um2,4.60413e+06
msp_eco,excepted_endpoints,4228
msp_eco,exceptions,10
msp_eco,hold_slack_ns,0.093403
msp_eco,max_delays_ns,6.25
msp_eco,period_ns,6.25
msp_eco,power_mw,273.14
msp_eco,setup_slack_ns,0.169273
msp_eco,synth_cells,121952
msp_eco,timed_endpoints,110230
msp_eco,wire_length_um,1.16947e+07
