name,figure,value
bwm-base,bench_cycles,7287
bwm-base,bench_records_per_cycle,8
bwm-base,cell_area_um2,10581.6
bwm-base,core_area_um2,25110.4
bwm-base,die_area_um2,26087.8
bwm-base,excepted_endpoints,284
bwm-base,exceptions,12
bwm-base,hold_slack_ns,0.004331
bwm-base,max_delays_ns,0.9434
bwm-base,period_ns,0.9434
bwm-base,power_mw,98.5496
bwm-base,setup_slack_ns,0.010638
bwm-base,synth_cells,57933
bwm-base,timed_endpoints,51008
bwm-base,wire_length_um,460448
