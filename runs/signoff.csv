name,figure,value
chinook,bench_idle_end_ns,341790
chinook,bench_idle_start_ns,299782
chinook,bench_lanes,6
chinook,bench_line_cycles,1381
chinook,bench_print_end_ns,285319
chinook,bench_print_start_ns,94351.4
chinook,cell_area_um2,869419
chinook,core_area_um2,3.61224e+06
chinook,die_area_um2,6.76e+06
chinook,excepted_endpoints,6249
chinook,exceptions,18
chinook,hold_slack_ns,0.066404
chinook,line_cycles_over_lanes,15.6667
chinook,max_delays_ns,58.51
chinook,multicycles,3
chinook,period_ns,8.51
chinook,power_mw,53.9623
chinook,setup_slack_ns,0.869556
chinook,std_cell_power_mw,39.1691
chinook,synth_cells,41097
chinook,timed_endpoints,56497
chinook,wire_length_um,3.25094e+06
