name,figure,value
dunefield_prach,bench_occasion_cycles,47971
dunefield_prach,cell_area_um2,3912.79
dunefield_prach,core_area_um2,18275.3
dunefield_prach,die_area_um2,130223
dunefield_prach,excepted_endpoints,144
dunefield_prach,exceptions,5
dunefield_prach,hold_slack_ns,0.005184
dunefield_prach,multicycles,3
dunefield_prach,period_ns,0.888
dunefield_prach,power_mw,209.649
dunefield_prach,setup_slack_ns,0.049284
dunefield_prach,synth_cells,16133
dunefield_prach,timed_endpoints,30342
dunefield_prach,wire_length_um,436005
dunefield_prach_eco,bench_occasion_cycles,27878
dunefield_prach_eco,cell_area_um2,5093.14
dunefield_prach_eco,core_area_um2,21729.4
dunefield_prach_eco,die_area_um2,180821
dunefield_prach_eco,excepted_endpoints,144
dunefield_prach_eco,exceptions,5
dunefield_prach_eco,hold_slack_ns,0.005926
dunefield_prach_eco,multicycles,3
dunefield_prach_eco,period_ns,0.888
dunefield_prach_eco,power_mw,227.004
dunefield_prach_eco,setup_slack_ns,0.018044
dunefield_prach_eco,synth_cells,22215
dunefield_prach_eco,timed_endpoints,38172
dunefield_prach_eco,wire_length_um,554854
prach_partition,cell_area_um2,3342.16
prach_partition,core_area_um2,12254.5
prach_partition,die_area_um2,12737.4
prach_partition,excepted_endpoints,8
prach_partition,exceptions,3
prach_partition,hold_slack_ns,0.000639
prach_partition,multicycles,3
prach_partition,period_ns,0.888
prach_partition,power_mw,23.0869
prach_partition,setup_slack_ns,0.007664
prach_partition,synth_cells,21777
prach_partition,timed_endpoints,18156
prach_partition,wire_length_um,159847
