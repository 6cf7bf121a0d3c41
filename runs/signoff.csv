name,figure,value
acb_link,bench_latency_cycles,6
acb_link,bench_output_msps,5529.6
acb_link,cell_area_um2,2203.68
acb_link,core_area_um2,2876.6
acb_link,die_area_um2,3054.24
acb_link,excepted_endpoints,1896
acb_link,exceptions,10
acb_link,hold_slack_ns,0.004267
acb_link,max_delays_ns,0.6
acb_link,period_ns,1
acb_link,power_mw,2.33514
acb_link,setup_slack_ns,0.174785
acb_link,synth_cells,11642
acb_link,timed_endpoints,12546
acb_link,wire_length_um,66863.7
acb_top,bench_latency_cycles,6
acb_top,bench_output_msps,5529.6
acb_top,cell_area_um2,7771.17
acb_top,core_area_um2,89859.5
acb_top,die_area_um2,91360.6
acb_top,excepted_endpoints,408
acb_top,exceptions,10
acb_top,hold_slack_ns,0.004659
acb_top,max_delays_ns,1
acb_top,period_ns,1
acb_top,power_mw,76.1326
acb_top,setup_slack_ns,0.012917
acb_top,synth_cells,41696
acb_top,timed_endpoints,42356
acb_top,wire_length_um,807098
