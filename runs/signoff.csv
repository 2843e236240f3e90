name,figure,value
bwm-base,bench_cycles,7287
bwm-base,bench_records_per_cycle,8
bwm-base,cell_area_um2,10533.5
bwm-base,core_area_um2,25110.4
bwm-base,die_area_um2,26087.8
bwm-base,excepted_endpoints,284
bwm-base,exceptions,12
bwm-base,hold_slack_ns,0.005714
bwm-base,max_delays_ns,0.9434
bwm-base,period_ns,0.9434
bwm-base,power_mw,97.9871
bwm-base,setup_slack_ns,0.028209
bwm-base,synth_cells,57933
bwm-base,timed_endpoints,51008
bwm-base,wire_length_um,461575
bwm-base-eco,bench_cycles,7287
bwm-base-eco,bench_records_per_cycle,8
bwm-base-eco,cell_area_um2,10569.2
bwm-base-eco,core_area_um2,25110.4
bwm-base-eco,die_area_um2,26087.8
bwm-base-eco,excepted_endpoints,284
bwm-base-eco,exceptions,12
bwm-base-eco,hold_slack_ns,0.005492
bwm-base-eco,max_delays_ns,0.9434
bwm-base-eco,period_ns,0.9434
bwm-base-eco,power_mw,97.9947
bwm-base-eco,setup_slack_ns,0.028209
bwm-base-eco,synth_cells,58283
bwm-base-eco,timed_endpoints,51140
bwm-base-eco,wire_length_um,464425
bwm-base-ready,bench_cycles,7287
bwm-base-ready,bench_records_per_cycle,8
bwm-base-ready,cell_area_um2,10570.2
bwm-base-ready,core_area_um2,25110.4
bwm-base-ready,die_area_um2,26087.8
bwm-base-ready,excepted_endpoints,284
bwm-base-ready,exceptions,12
bwm-base-ready,hold_slack_ns,0.005496
bwm-base-ready,max_delays_ns,0.9434
bwm-base-ready,period_ns,0.9434
bwm-base-ready,power_mw,97.996
bwm-base-ready,setup_slack_ns,0
bwm-base-ready,synth_cells,58622
bwm-base-ready,timed_endpoints,51142
bwm-base-ready,wire_length_um,464542
bwm-fast,bench_cycles,7315
bwm-fast,bench_records_per_cycle,8
bwm-fast,cell_area_um2,10605.6
bwm-fast,core_area_um2,25110.4
bwm-fast,die_area_um2,26087.8
bwm-fast,excepted_endpoints,284
bwm-fast,exceptions,12
bwm-fast,hold_slack_ns,0.005798
bwm-fast,max_delays_ns,0.8333
bwm-fast,period_ns,0.8333
bwm-fast,power_mw,108.889
bwm-fast,setup_slack_ns,0.033205
bwm-fast,synth_cells,58691
bwm-fast,timed_endpoints,51140
bwm-fast,wire_length_um,492477
bwm-fast-lowpower,bench_cycles,7315
bwm-fast-lowpower,bench_records_per_cycle,8
bwm-fast-lowpower,cell_area_um2,10778.4
bwm-fast-lowpower,core_area_um2,25110.4
bwm-fast-lowpower,die_area_um2,26087.8
bwm-fast-lowpower,excepted_endpoints,284
bwm-fast-lowpower,exceptions,12
bwm-fast-lowpower,hold_slack_ns,0.001515
bwm-fast-lowpower,max_delays_ns,0.8333
bwm-fast-lowpower,period_ns,0.8333
bwm-fast-lowpower,power_mw,56.5783
bwm-fast-lowpower,setup_slack_ns,0.024471
bwm-fast-lowpower,synth_cells,59212
bwm-fast-lowpower,timed_endpoints,51688
bwm-fast-lowpower,wire_length_um,515295
bwm-fast-lowpower-ready,bench_cycles,7315
bwm-fast-lowpower-ready,bench_records_per_cycle,8
bwm-fast-lowpower-ready,cell_area_um2,10779.3
bwm-fast-lowpower-ready,core_area_um2,25110.4
bwm-fast-lowpower-ready,die_area_um2,26087.8
bwm-fast-lowpower-ready,excepted_endpoints,284
bwm-fast-lowpower-ready,exceptions,12
bwm-fast-lowpower-ready,hold_slack_ns,0.001514
bwm-fast-lowpower-ready,max_delays_ns,0.8333
bwm-fast-lowpower-ready,period_ns,0.8333
bwm-fast-lowpower-ready,power_mw,56.5769
bwm-fast-lowpower-ready,setup_slack_ns,0
bwm-fast-lowpower-ready,synth_cells,59220
bwm-fast-lowpower-ready,timed_endpoints,51690
bwm-fast-lowpower-ready,wire_length_um,515363
bwm-fast-narrow,bench_cycles,7315
bwm-fast-narrow,bench_records_per_cycle,8
bwm-fast-narrow,cell_area_um2,10594.7
bwm-fast-narrow,core_area_um2,23283.1
bwm-fast-narrow,die_area_um2,24225.3
bwm-fast-narrow,excepted_endpoints,284
bwm-fast-narrow,exceptions,12
bwm-fast-narrow,hold_slack_ns,0.005964
bwm-fast-narrow,max_delays_ns,0.8333
bwm-fast-narrow,period_ns,0.8333
bwm-fast-narrow,power_mw,107.962
bwm-fast-narrow,setup_slack_ns,0.024726
bwm-fast-narrow,synth_cells,58691
bwm-fast-narrow,timed_endpoints,51140
bwm-fast-narrow,wire_length_um,507295
bwm-fast-narrow-lowpower,bench_cycles,7315
bwm-fast-narrow-lowpower,bench_records_per_cycle,8
bwm-fast-narrow-lowpower,cell_area_um2,10779.7
bwm-fast-narrow-lowpower,core_area_um2,23283.1
bwm-fast-narrow-lowpower,die_area_um2,24225.3
bwm-fast-narrow-lowpower,excepted_endpoints,284
bwm-fast-narrow-lowpower,exceptions,12
bwm-fast-narrow-lowpower,hold_slack_ns,0.003923
bwm-fast-narrow-lowpower,max_delays_ns,0.8333
bwm-fast-narrow-lowpower,period_ns,0.8333
bwm-fast-narrow-lowpower,power_mw,56.2457
bwm-fast-narrow-lowpower,setup_slack_ns,0.032975
bwm-fast-narrow-lowpower,synth_cells,59212
bwm-fast-narrow-lowpower,timed_endpoints,51684
bwm-fast-narrow-lowpower,wire_length_um,515468
bwm-fast-narrow-lowpower-ready,bench_cycles,7315
bwm-fast-narrow-lowpower-ready,bench_records_per_cycle,8
bwm-fast-narrow-lowpower-ready,cell_area_um2,10780.7
bwm-fast-narrow-lowpower-ready,core_area_um2,23283.1
bwm-fast-narrow-lowpower-ready,die_area_um2,24225.3
bwm-fast-narrow-lowpower-ready,excepted_endpoints,284
bwm-fast-narrow-lowpower-ready,exceptions,12
bwm-fast-narrow-lowpower-ready,hold_slack_ns,0.003975
bwm-fast-narrow-lowpower-ready,max_delays_ns,0.8333
bwm-fast-narrow-lowpower-ready,period_ns,0.8333
bwm-fast-narrow-lowpower-ready,power_mw,56.2465
bwm-fast-narrow-lowpower-ready,setup_slack_ns,0
bwm-fast-narrow-lowpower-ready,synth_cells,59220
bwm-fast-narrow-lowpower-ready,timed_endpoints,51686
bwm-fast-narrow-lowpower-ready,wire_length_um,515516
bwm-fast-narrow-metal,bench_cycles,7315
bwm-fast-narrow-metal,bench_records_per_cycle,8
bwm-fast-narrow-metal,cell_area_um2,10738.7
bwm-fast-narrow-metal,core_area_um2,23283.1
bwm-fast-narrow-metal,die_area_um2,24225.3
bwm-fast-narrow-metal,excepted_endpoints,284
bwm-fast-narrow-metal,exceptions,12
bwm-fast-narrow-metal,hold_slack_ns,0.005767
bwm-fast-narrow-metal,max_delays_ns,0.8333
bwm-fast-narrow-metal,period_ns,0.8333
bwm-fast-narrow-metal,power_mw,108.222
bwm-fast-narrow-metal,setup_slack_ns,0.026887
bwm-fast-narrow-metal,synth_cells,59326
bwm-fast-narrow-metal,timed_endpoints,51392
bwm-fast-narrow-metal,wire_length_um,512946
bwm-fast-narrow-spares,bench_cycles,7315
bwm-fast-narrow-spares,bench_records_per_cycle,8
bwm-fast-narrow-spares,cell_area_um2,10738.7
bwm-fast-narrow-spares,core_area_um2,23283.1
bwm-fast-narrow-spares,die_area_um2,24225.3
bwm-fast-narrow-spares,excepted_endpoints,284
bwm-fast-narrow-spares,exceptions,12
bwm-fast-narrow-spares,hold_slack_ns,0.005767
bwm-fast-narrow-spares,max_delays_ns,0.8333
bwm-fast-narrow-spares,period_ns,0.8333
bwm-fast-narrow-spares,power_mw,108.218
bwm-fast-narrow-spares,setup_slack_ns,0.027316
bwm-fast-narrow-spares,synth_cells,58691
bwm-fast-narrow-spares,timed_endpoints,51360
bwm-fast-narrow-spares,wire_length_um,512075
bwm-narrow,bench_cycles,7287
bwm-narrow,bench_records_per_cycle,8
bwm-narrow,cell_area_um2,10541.7
bwm-narrow,core_area_um2,23283.1
bwm-narrow,die_area_um2,24225.3
bwm-narrow,excepted_endpoints,284
bwm-narrow,exceptions,12
bwm-narrow,hold_slack_ns,0.003428
bwm-narrow,max_delays_ns,0.9434
bwm-narrow,period_ns,0.9434
bwm-narrow,power_mw,99.292
bwm-narrow,setup_slack_ns,0.04567
bwm-narrow,synth_cells,57933
bwm-narrow,timed_endpoints,51008
bwm-narrow,wire_length_um,470643
bwm-narrow-eco,bench_cycles,7287
bwm-narrow-eco,bench_records_per_cycle,8
bwm-narrow-eco,cell_area_um2,10576.7
bwm-narrow-eco,core_area_um2,23283.1
bwm-narrow-eco,die_area_um2,24225.3
bwm-narrow-eco,excepted_endpoints,284
bwm-narrow-eco,exceptions,12
bwm-narrow-eco,hold_slack_ns,0.003428
bwm-narrow-eco,max_delays_ns,0.9434
bwm-narrow-eco,period_ns,0.9434
bwm-narrow-eco,power_mw,99.2992
bwm-narrow-eco,setup_slack_ns,0.044725
bwm-narrow-eco,synth_cells,58283
bwm-narrow-eco,timed_endpoints,51140
bwm-narrow-eco,wire_length_um,473875
bwm-narrow-ready,bench_cycles,7287
bwm-narrow-ready,bench_records_per_cycle,8
bwm-narrow-ready,cell_area_um2,10577.7
bwm-narrow-ready,core_area_um2,23283.1
bwm-narrow-ready,die_area_um2,24225.3
bwm-narrow-ready,excepted_endpoints,284
bwm-narrow-ready,exceptions,12
bwm-narrow-ready,hold_slack_ns,0.00344
bwm-narrow-ready,max_delays_ns,0.9434
bwm-narrow-ready,period_ns,0.9434
bwm-narrow-ready,power_mw,99.3003
bwm-narrow-ready,setup_slack_ns,0
bwm-narrow-ready,synth_cells,58622
bwm-narrow-ready,timed_endpoints,51142
bwm-narrow-ready,wire_length_um,473967
