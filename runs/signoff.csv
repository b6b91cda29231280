name,figure,value
rmm,bench_descriptors_per_cycle,1
rmm,bench_flush_ns,1266
rmm,bench_late_flush_ns,10015
rmm,cell_area_um2,10644.6
rmm,core_area_um2,22465.9
rmm,die_area_um2,23790.7
rmm,excepted_endpoints,604
rmm,exceptions,12
rmm,hold_slack_ns,0.011234
rmm,max_delays_ns,2.943
rmm,period_ns,0.943
rmm,power_mw,38.4609
rmm,setup_slack_ns,0.016775
rmm,synth_cells,49770
rmm,timed_endpoints,79432
rmm,wire_length_um,530252
