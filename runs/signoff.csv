name,figure,value
msp,bench_cycles_per_crossing,4
msp,bench_latency_cycles,28
msp,bench_traffic_end_ns,110229
msp,bench_traffic_start_ns,97456
msp,cell_area_um2,2.37529e+06
msp,core_area_um2,4.50891e+06
msp,core_aspect,1.60074
msp,die_area_um2,4.60413e+06
msp,excepted_endpoints,4244
msp,exceptions,10
msp,hold_slack_ns,0.081882
msp,max_delays_ns,6.25
msp,period_ns,6.25
msp,power_mw,179.836
msp,setup_slack_ns,0.108609
msp,synth_cells,121646
msp,timed_endpoints,110194
msp,wire_length_um,1.23017e+07
msp_eco,bench_cycles_per_crossing,4
msp_eco,bench_latency_cycles,28
msp_eco,bench_traffic_end_ns,295829
msp_eco,bench_traffic_start_ns,289456
msp_eco,cell_area_um2,2.37645e+06
msp_eco,core_area_um2,4.50891e+06
msp_eco,core_aspect,1.60074
msp_eco,die_area_um2,4.60413e+06
msp_eco,excepted_endpoints,4244
msp_eco,exceptions,10
msp_eco,hold_slack_ns,0.080033
msp_eco,max_delays_ns,6.25
msp_eco,period_ns,6.25
msp_eco,power_mw,278.093
msp_eco,setup_slack_ns,0.117434
msp_eco,synth_cells,121646
msp_eco,timed_endpoints,110194
msp_eco,wire_length_um,1.22714e+07
