name,figure,value
tbe,bench_commit_latency_cycles,4
tbe,bench_cycles_per_record,3
tbe,bench_cycles_per_record_drain30,3.663
tbe,bench_cycles_per_record_n1,9
tbe,bench_cycles_per_record_n4,3.75
tbe,bench_cycles_per_record_n7,3
tbe,cell_area_um2,10821.4
tbe,core_area_um2,41808.2
tbe,die_area_um2,43628.9
tbe,excepted_endpoints,49804
tbe,exceptions,11
tbe,hold_slack_ns,0.012426
tbe,max_delays_ns,10.941
tbe,period_ns,0.941
tbe,power_mw,88.7938
tbe,setup_slack_ns,0.060146
tbe,synth_cells,50067
tbe,timed_endpoints,87382
tbe,wire_length_um,774854
tbe-eco,bench_commit_latency_cycles,4
tbe-eco,bench_cycles_per_record,3
tbe-eco,bench_cycles_per_record_drain30,3.663
tbe-eco,bench_cycles_per_record_n1,9
tbe-eco,bench_cycles_per_record_n4,3.75
tbe-eco,bench_cycles_per_record_n7,3
tbe-eco,cell_area_um2,11000.2
tbe-eco,core_area_um2,41808.2
tbe-eco,die_area_um2,43628.9
tbe-eco,excepted_endpoints,49804
tbe-eco,exceptions,11
tbe-eco,hold_slack_ns,-0.059029
tbe-eco,max_delays_ns,10.941
tbe-eco,period_ns,0.941
tbe-eco,power_mw,89.7892
tbe-eco,setup_slack_ns,0.040554
tbe-eco,synth_cells,50067
tbe-eco,timed_endpoints,87382
tbe-eco,wire_length_um,766253
tbe-fast,bench_commit_latency_cycles,4
tbe-fast,bench_cycles_per_record,3
tbe-fast,bench_cycles_per_record_drain30,3.663
tbe-fast,bench_cycles_per_record_n1,9
tbe-fast,bench_cycles_per_record_n4,3.75
tbe-fast,bench_cycles_per_record_n7,3
tbe-fast,cell_area_um2,11436.3
tbe-fast,core_area_um2,41808.2
tbe-fast,die_area_um2,43628.9
tbe-fast,excepted_endpoints,53161
tbe-fast,exceptions,11
tbe-fast,hold_slack_ns,-0.037137
tbe-fast,max_delays_ns,10.8
tbe-fast,period_ns,0.8
tbe-fast,power_mw,103.282
tbe-fast,setup_slack_ns,0.011714
tbe-fast,synth_cells,53570
tbe-fast,timed_endpoints,90739
tbe-fast,wire_length_um,920109
tbe-revb,bench_commit_latency_cycles,4
tbe-revb,bench_cycles_per_record,3
tbe-revb,bench_cycles_per_record_drain30,3.663
tbe-revb,bench_cycles_per_record_n1,9
tbe-revb,bench_cycles_per_record_n4,3.75
tbe-revb,bench_cycles_per_record_n7,3
tbe-revb,cell_area_um2,11000.2
tbe-revb,core_area_um2,41808.2
tbe-revb,die_area_um2,43628.9
tbe-revb,excepted_endpoints,49841
tbe-revb,exceptions,11
tbe-revb,hold_slack_ns,0.009467
tbe-revb,max_delays_ns,10.941
tbe-revb,period_ns,0.941
tbe-revb,power_mw,89.8337
tbe-revb,setup_slack_ns,0.033108
tbe-revb,synth_cells,50161
tbe-revb,timed_endpoints,87437
tbe-revb,wire_length_um,768154
