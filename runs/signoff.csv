name,figure,value
chinook,bench_idle_end_ns,364648
chinook,bench_idle_start_ns,322640
chinook,bench_lanes,6
chinook,bench_line_cycles,1381
chinook,bench_print_end_ns,307820
chinook,bench_print_start_ns,94351.4
chinook,cell_area_um2,1.07985e+06
chinook,core_area_um2,3.61224e+06
chinook,die_area_um2,6.76e+06
chinook,excepted_endpoints,8205
chinook,exceptions,18
chinook,hold_slack_ns,0.018696
chinook,line_cycles_over_lanes,15.6667
chinook,max_delays_ns,58.51
chinook,multicycles,3
chinook,period_ns,8.51
chinook,power_mw,55.2701
chinook,setup_slack_ns,0.903774
chinook,std_cell_power_mw,39.5741
chinook,synth_cells,52977
chinook,timed_endpoints,69446
chinook,wire_length_um,3.97018e+06
