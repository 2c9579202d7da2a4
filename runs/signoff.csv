name,figure,value
ptrk-base,bench_cycles,20622
ptrk-base,bench_symbols_per_cycle,1
ptrk-base,cell_area_um2,567524
ptrk-base,core_area_um2,2.72336e+06
ptrk-base,die_area_um2,2.79307e+06
ptrk-base,excepted_endpoints,19614
ptrk-base,exceptions,10
ptrk-base,hold_slack_ns,-0.45143
ptrk-base,max_delays_ns,72.121
ptrk-base,period_ns,12.121
ptrk-base,power_mw,106.335
ptrk-base,setup_slack_ns,-3.68372
ptrk-base,synth_cells,65973
ptrk-base,timed_endpoints,42505
ptrk-base,wire_length_um,2.82843e+06
ptrk-eco1,bench_cycles,20622
ptrk-eco1,bench_symbols_per_cycle,1
ptrk-eco1,cell_area_um2,534256
ptrk-eco1,core_area_um2,2.72336e+06
ptrk-eco1,die_area_um2,2.79307e+06
ptrk-eco1,excepted_endpoints,4162
ptrk-eco1,exceptions,11
ptrk-eco1,hold_slack_ns,-0.290019
ptrk-eco1,max_delays_ns,72.121
ptrk-eco1,period_ns,12.121
ptrk-eco1,power_mw,105.867
ptrk-eco1,setup_slack_ns,-3.97726
ptrk-eco1,synth_cells,61521
ptrk-eco1,timed_endpoints,32902
ptrk-eco1,wire_length_um,2.67423e+06
ptrk-eco12,bench_cycles,20622
ptrk-eco12,bench_symbols_per_cycle,1
ptrk-eco12,cell_area_um2,534559
ptrk-eco12,core_area_um2,2.72336e+06
ptrk-eco12,die_area_um2,2.79307e+06
ptrk-eco12,excepted_endpoints,4170
ptrk-eco12,exceptions,11
ptrk-eco12,hold_slack_ns,-0.288736
ptrk-eco12,max_delays_ns,72.121
ptrk-eco12,period_ns,12.121
ptrk-eco12,power_mw,105.877
ptrk-eco12,setup_slack_ns,-3.97935
ptrk-eco12,synth_cells,61617
ptrk-eco12,timed_endpoints,32918
ptrk-eco12,wire_length_um,2.67992e+06
