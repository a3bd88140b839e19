name,figure,value
sce_part,bench_cycles,10042
sce_part,cell_area_um2,12978.2
sce_part,core_area_um2,36405.7
sce_part,die_area_um2,37170.8
sce_part,excepted_endpoints,0
sce_part,exceptions,2
sce_part,hold_slack_ns,0.002424
sce_part,period_ns,1.111
sce_part,power_mw,39.5267
sce_part,setup_slack_ns,-0.006792
sce_part,synth_cells,77902
sce_part,timed_endpoints,69884
sce_part,wire_length_um,573815
sce_top,anchor_rate_at_8_lanes,958
sce_top,bench_anchors_per_100_accesses,276
sce_top,bench_anchors_per_kcycle,479
sce_top,bench_lanes,4
sce_top,cell_area_um2,8983.83
sce_top,core_area_um2,187045
sce_top,die_area_um2,188803
sce_top,excepted_endpoints,3124
sce_top,exceptions,8
sce_top,hold_slack_ns,0.006972
sce_top,max_delays_ns,1.111
sce_top,period_ns,1.111
sce_top,power_mw,179.462
sce_top,setup_slack_ns,0.00857
sce_top,synth_cells,47061
sce_top,timed_endpoints,47799
sce_top,wire_length_um,596832
