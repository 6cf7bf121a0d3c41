name,figure,value
acb_link,bench_latency_cycles,6
acb_link,bench_output_msps,5529.6
acb_link,cell_area_um2,2195.79
acb_link,core_area_um2,2876.6
acb_link,die_area_um2,3054.24
acb_link,excepted_endpoints,1896
acb_link,exceptions,10
acb_link,hold_slack_ns,0.007473
acb_link,max_delays_ns,0.6
acb_link,period_ns,1
acb_link,power_mw,2.31384
acb_link,setup_slack_ns,0.17808
acb_link,synth_cells,11707
acb_link,timed_endpoints,12542
acb_link,wire_length_um,64100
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
