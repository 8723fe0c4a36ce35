name,figure,value
sce,bench_cycles,5802
sce,bench_matched_macs_per_cycle,16
sce,bench_matched_macs_per_cycle_3cycle,16
sce,cell_area_um2,9562.67
sce,core_area_um2,39094.9
sce,die_area_um2,40858.2
sce,excepted_endpoints,440
sce,exceptions,16
sce,hold_slack_ns,0.006991
sce,max_delays_ns,1
sce,period_ns,1
sce,power_mw,105.727
sce,setup_slack_ns,0.028239
sce,synth_cells,64364
sce,timed_endpoints,38470
sce,wire_length_um,413170
