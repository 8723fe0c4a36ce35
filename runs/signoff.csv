name,figure,value
sce,bench_cycles,5802
sce,bench_matched_macs_per_cycle,16
sce,bench_matched_macs_per_cycle_3cycle,16
sce,cell_area_um2,9060.65
sce,core_area_um2,39681.3
sce,die_area_um2,41455.6
sce,excepted_endpoints,448
sce,exceptions,16
sce,hold_slack_ns,0.009392
sce,max_delays_ns,1
sce,period_ns,1
sce,power_mw,105.786
sce,setup_slack_ns,0.006877
sce,synth_cells,64531
sce,timed_endpoints,39441
sce,wire_length_um,419133
