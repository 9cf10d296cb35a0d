name,figure,value
tlbx,bench_checks_per_kcycle,1639
tlbx,bench_idle_end_ns,39514
tlbx,bench_idle_start_ns,29274
tlbx,bench_load_end_ns,49334
tlbx,bench_load_start_ns,37809
tlbx,bench_peak_checks_per_kcycle,2000
tlbx,bench_trigger_latency_cycles,7
tlbx,cell_area_um2,11761.3
tlbx,core_area_um2,77488.4
tlbx,die_area_um2,80462
tlbx,excepted_endpoints,60
tlbx,exceptions,10
tlbx,hold_slack_ns,0.00935
tlbx,max_delays_ns,1.25
tlbx,period_ns,1.25
tlbx,power_mw,123.35
tlbx,setup_slack_ns,0.02596
tlbx,synth_cells,76322
tlbx,timed_endpoints,44556
tlbx,wire_length_um,1.12208e+06
