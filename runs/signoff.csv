name,figure,value
ptrk-base,bench_cycles,20622
ptrk-base,bench_symbols_per_cycle,1
ptrk-base,cell_area_um2,533866
ptrk-base,core_area_um2,2.72336e+06
ptrk-base,die_area_um2,2.79307e+06
ptrk-base,excepted_endpoints,4178
ptrk-base,exceptions,11
ptrk-base,hold_slack_ns,-0.271166
ptrk-base,max_delays_ns,72.121
ptrk-base,period_ns,12.121
ptrk-base,power_mw,116.18
ptrk-base,setup_slack_ns,-6.38122
ptrk-base,synth_cells,61526
ptrk-base,timed_endpoints,33366
ptrk-base,wire_length_um,2.75073e+06
