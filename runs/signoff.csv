name,figure,value
lmap_part,bench_cycles,54573
lmap_part,bench_sdh_in_pct,58.466
lmap_part,bench_sdh_out_pct,58.466
lmap_part,bench_trib_in_pct,50.454
lmap_part,bench_trib_out_pct,50.514
lmap_part,cell_area_um2,438836
lmap_part,core_area_um2,1.19136e+06
lmap_part,die_area_um2,1.20629e+06
lmap_part,excepted_endpoints,0
lmap_part,exceptions,6
lmap_part,hold_slack_ns,-0.072297
lmap_part,period_ns,7.518
lmap_part,power_mw,47.1069
lmap_part,setup_slack_ns,0.063196
lmap_part,synth_cells,20788
lmap_part,timed_endpoints,44700
lmap_part,wire_length_um,1.12563e+06
