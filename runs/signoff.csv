name,figure,value
tbe,bench_commit_latency_cycles,4
tbe,bench_cycles_per_record,3
tbe,bench_cycles_per_record_drain30,3.663
tbe,bench_cycles_per_record_n1,9
tbe,bench_cycles_per_record_n4,3.75
tbe,bench_cycles_per_record_n7,3
tbe,cell_area_um2,11073.2
tbe,core_area_um2,41808.2
tbe,die_area_um2,43628.9
tbe,hold_slack_ns,0.008306
tbe,period_ns,0.941
tbe,power_mw,90.59
tbe,setup_slack_ns,0.044806
tbe,synth_cells,50067
tbe,wire_length_um,867657
