name,figure,value
prach_partition,cell_area_um2,6509.49
prach_partition,core_area_um2,17797.4
prach_partition,die_area_um2,18378.4
prach_partition,excepted_endpoints,0
prach_partition,exceptions,1
prach_partition,hold_slack_ns,0.003325
prach_partition,period_ns,0.888
prach_partition,power_mw,24.9879
prach_partition,setup_slack_ns,0.003604
prach_partition,synth_cells,41043
prach_partition,timed_endpoints,32537
prach_partition,wire_length_um,233728
