name,figure,value
lmap_part,bench_cycles,54585
lmap_part,bench_sdh_in_pct,58.466
lmap_part,bench_sdh_out_pct,58.466
lmap_part,bench_trib_in_pct,50.454
lmap_part,bench_trib_out_pct,50.514
lmap_part,cell_area_um2,444142
lmap_part,core_area_um2,1.19136e+06
lmap_part,die_area_um2,1.20629e+06
lmap_part,excepted_endpoints,0
lmap_part,exceptions,6
lmap_part,hold_slack_ns,0.045025
lmap_part,period_ns,7.518
lmap_part,power_mw,47.3305
lmap_part,setup_slack_ns,0.150684
lmap_part,synth_cells,21167
lmap_part,timed_endpoints,44604
lmap_part,wire_length_um,1.13367e+06
lmap_top,bench_cycles,54585
lmap_top,bench_sdh_in_pct,58.466
lmap_top,bench_sdh_out_pct,58.466
lmap_top,bench_trib_in_pct,50.454
lmap_top,bench_trib_out_pct,50.514
lmap_top,cell_area_um2,552407
lmap_top,core_area_um2,6.09617e+06
lmap_top,die_area_um2,6.12858e+06
lmap_top,excepted_endpoints,17876
lmap_top,exceptions,12
lmap_top,hold_slack_ns,0.050485
lmap_top,max_delays_ns,47.518
lmap_top,period_ns,7.518
lmap_top,power_mw,215.444
lmap_top,setup_slack_ns,0.223121
lmap_top,synth_cells,16042
lmap_top,timed_endpoints,56446
lmap_top,wire_length_um,2.00882e+06
