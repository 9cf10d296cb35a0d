name,figure,value
tlbx,bench_checks_per_kcycle,1649
tlbx,bench_idle_end_ns,40187
tlbx,bench_idle_start_ns,29947
tlbx,bench_load_end_ns,49317
tlbx,bench_load_start_ns,37789
tlbx,bench_peak_checks_per_kcycle,2000
tlbx,bench_trigger_latency_cycles,7
tlbx,cell_area_um2,13263.4
tlbx,core_area_um2,78442.5
tlbx,die_area_um2,80355.4
tlbx,excepted_endpoints,70
tlbx,exceptions,12
tlbx,hold_slack_ns,0.006095
tlbx,max_delays_ns,1.25
tlbx,period_ns,1.25
tlbx,power_mw,124.306
tlbx,setup_slack_ns,0.009436
tlbx,synth_cells,85513
tlbx,timed_endpoints,48776
tlbx,wire_length_um,1.28501e+06
