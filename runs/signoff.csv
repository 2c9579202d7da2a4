name,figure,value
ptrk-base,bench_cycles,20622
ptrk-base,bench_symbols_per_cycle,1
ptrk-base,cell_area_um2,624045
ptrk-base,core_area_um2,2.72336e+06
ptrk-base,die_area_um2,2.79307e+06
ptrk-base,excepted_endpoints,4122
ptrk-base,exceptions,11
ptrk-base,hold_slack_ns,-0.706329
ptrk-base,max_delays_ns,72.121
ptrk-base,period_ns,12.121
ptrk-base,power_mw,131.683
ptrk-base,setup_slack_ns,-6.22232
ptrk-base,synth_cells,70616
ptrk-base,timed_endpoints,36418
ptrk-base,wire_length_um,3.30313e+06
