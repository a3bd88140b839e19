name,figure,value
sce_part,bench_cycles,10042
sce_part,cell_area_um2,12980.2
sce_part,core_area_um2,36405.7
sce_part,die_area_um2,37170.8
sce_part,excepted_endpoints,0
sce_part,exceptions,2
sce_part,hold_slack_ns,0.002421
sce_part,period_ns,1.111
sce_part,power_mw,45.327
sce_part,setup_slack_ns,0.014357
sce_part,synth_cells,77902
sce_part,timed_endpoints,69884
sce_part,wire_length_um,573896
sce_top,anchor_rate_at_8_lanes,958
sce_top,bench_anchors_per_100_accesses,276
sce_top,bench_anchors_per_kcycle,479
sce_top,bench_lanes,4
sce_top,cell_area_um2,9190.39
sce_top,core_area_um2,187045
sce_top,die_area_um2,188803
sce_top,die_aspect,1.49544
sce_top,excepted_endpoints,3248
sce_top,exceptions,8
sce_top,hold_slack_ns,0.004254
sce_top,max_delays_ns,6.111
sce_top,period_ns,1.111
sce_top,power_mw,219.115
sce_top,setup_slack_ns,0.019163
sce_top,synth_cells,47889
sce_top,timed_endpoints,49113
sce_top,wire_length_um,623715
