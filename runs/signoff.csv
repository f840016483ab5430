name,figure,value
msp,bench_cycles_per_crossing,4
msp,bench_latency_cycles,28
msp,cell_area_um2,2.33437e+06
msp,core_area_um2,4.50891e+06
msp,die_area_um2,4.60413e+06
msp,excepted_endpoints,4244
msp,exceptions,10
msp,hold_slack_ns,0.069618
msp,max_delays_ns,6.25
msp,period_ns,6.25
msp,power_mw,62.8881
msp,setup_slack_ns,0.086947
msp,synth_cells,121185
msp,timed_endpoints,110194
msp,wire_length_um,1.18883e+07
