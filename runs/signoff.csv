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
rmm_eco1,bench_descriptors_per_cycle,1
rmm_eco1,bench_flush_ns,1266
rmm_eco1,bench_late_flush_ns,10015
rmm_eco1,cell_area_um2,10663.7
rmm_eco1,core_area_um2,22465.9
rmm_eco1,die_area_um2,23790.7
rmm_eco1,excepted_endpoints,604
rmm_eco1,exceptions,12
rmm_eco1,hold_slack_ns,0.011235
rmm_eco1,max_delays_ns,2.943
rmm_eco1,period_ns,0.943
rmm_eco1,power_mw,38.4996
rmm_eco1,setup_slack_ns,0.017461
rmm_eco1,synth_cells,49781
rmm_eco1,timed_endpoints,79484
rmm_eco1,wire_length_um,534170
rmm_rf,bench_descriptors_per_cycle,1
rmm_rf,bench_flush_ns,1266
rmm_rf,bench_late_flush_ns,10015
rmm_rf,cell_area_um2,6759.49
rmm_rf,core_area_um2,17155
rmm_rf,die_area_um2,18314.9
rmm_rf,excepted_endpoints,100
rmm_rf,exceptions,10
rmm_rf,hold_slack_ns,0.01054
rmm_rf,max_delays_ns,2.943
rmm_rf,period_ns,0.943
rmm_rf,power_mw,47.3617
rmm_rf,setup_slack_ns,0.024869
rmm_rf,synth_cells,36370
rmm_rf,timed_endpoints,46952
rmm_rf,wire_length_um,373259
rmm_rf_1200,bench_descriptors_per_cycle,1
rmm_rf_1200,bench_flush_ns,1221
rmm_rf_1200,bench_late_flush_ns,10013
rmm_rf_1200,cell_area_um2,6673.95
rmm_rf_1200,core_area_um2,17155
rmm_rf_1200,die_area_um2,18314.9
rmm_rf_1200,excepted_endpoints,100
rmm_rf_1200,exceptions,10
rmm_rf_1200,hold_slack_ns,0.004873
rmm_rf_1200,max_delays_ns,2.833
rmm_rf_1200,period_ns,0.833
rmm_rf_1200,power_mw,48.2867
rmm_rf_1200,setup_slack_ns,0.083469
rmm_rf_1200,synth_cells,36507
rmm_rf_1200,timed_endpoints,46952
rmm_rf_1200,wire_length_um,359111
rmm_rf_1200_fix,bench_descriptors_per_cycle,1
rmm_rf_1200_fix,bench_flush_ns,1211
rmm_rf_1200_fix,bench_late_flush_ns,10013
rmm_rf_1200_fix,cell_area_um2,6767.25
rmm_rf_1200_fix,core_area_um2,17155
rmm_rf_1200_fix,die_area_um2,18314.9
rmm_rf_1200_fix,excepted_endpoints,100
rmm_rf_1200_fix,exceptions,10
rmm_rf_1200_fix,hold_slack_ns,0.00597
rmm_rf_1200_fix,max_delays_ns,2.833
rmm_rf_1200_fix,period_ns,0.833
rmm_rf_1200_fix,power_mw,48.2959
rmm_rf_1200_fix,setup_slack_ns,0.067052
rmm_rf_1200_fix,synth_cells,36723
rmm_rf_1200_fix,timed_endpoints,46964
rmm_rf_1200_fix,wire_length_um,360884
rmm_rf_1200_reset,bench_descriptors_per_cycle,1
rmm_rf_1200_reset,bench_flush_ns,1211
rmm_rf_1200_reset,bench_late_flush_ns,10013
rmm_rf_1200_reset,cell_area_um2,6750.71
rmm_rf_1200_reset,core_area_um2,17155
rmm_rf_1200_reset,die_area_um2,18314.9
rmm_rf_1200_reset,excepted_endpoints,100
rmm_rf_1200_reset,exceptions,10
rmm_rf_1200_reset,hold_slack_ns,0.004116
rmm_rf_1200_reset,max_delays_ns,2.833
rmm_rf_1200_reset,period_ns,0.833
rmm_rf_1200_reset,power_mw,48.1404
rmm_rf_1200_reset,setup_slack_ns,0.062393
rmm_rf_1200_reset,synth_cells,36587
rmm_rf_1200_reset,timed_endpoints,46972
rmm_rf_1200_reset,wire_length_um,361200
rmm_rf_1200_spare,bench_descriptors_per_cycle,1
rmm_rf_1200_spare,bench_flush_ns,1221
rmm_rf_1200_spare,bench_late_flush_ns,10013
rmm_rf_1200_spare,cell_area_um2,6730.59
rmm_rf_1200_spare,core_area_um2,17155
rmm_rf_1200_spare,die_area_um2,18314.9
rmm_rf_1200_spare,excepted_endpoints,100
rmm_rf_1200_spare,exceptions,10
rmm_rf_1200_spare,hold_slack_ns,0.003427
rmm_rf_1200_spare,max_delays_ns,2.833
rmm_rf_1200_spare,period_ns,0.833
rmm_rf_1200_spare,power_mw,48.3476
rmm_rf_1200_spare,setup_slack_ns,0.083488
rmm_rf_1200_spare,synth_cells,36507
rmm_rf_1200_spare,timed_endpoints,46952
rmm_rf_1200_spare,wire_length_um,359670
