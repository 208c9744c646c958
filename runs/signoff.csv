name,figure,value
dwm_top,bench_ingest_pct,100
dwm_top,cell_area_um2,9547.25
dwm_top,core_area_um2,42169.6
dwm_top,die_area_um2,43115
dwm_top,excepted_endpoints,25352
dwm_top,exceptions,15
dwm_top,hold_slack_ns,0.009855
dwm_top,max_delays_ns,7
dwm_top,period_ns,1
dwm_top,power_mw,153.015
dwm_top,setup_slack_ns,0.008141
dwm_top,synth_cells,54516
dwm_top,timed_endpoints,45498
dwm_top,wire_length_um,767040
dwm_top-revb,bench_ingest_pct,100
dwm_top-revb,bench_short_reuse_converted_pct,25
dwm_top-revb,bench_short_reuse_ingest_pct,83
dwm_top-revb,cell_area_um2,9596.25
dwm_top-revb,core_area_um2,42169.6
dwm_top-revb,die_area_um2,43115
dwm_top-revb,eco_cells,408
dwm_top-revb,excepted_endpoints,25365
dwm_top-revb,exceptions,15
dwm_top-revb,hold_slack_ns,0.006683
dwm_top-revb,max_delays_ns,7
dwm_top-revb,period_ns,1
dwm_top-revb,power_mw,154.321
dwm_top-revb,setup_slack_ns,-0.052825
dwm_top-revb,synth_cells,66718
dwm_top-revb,timed_endpoints,45513
dwm_top-revb,wire_length_um,775367
