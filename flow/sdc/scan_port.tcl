# Scan port, on sys_clk in shift

set scan_inputs [get_ports {rx_data[*] scan_en}]
set_input_delay -clock sys_clk -max 10.0 $scan_inputs
set_input_delay -clock sys_clk -min 0.0 $scan_inputs

set scan_outputs [get_ports {fire_data[*]}]
set_output_delay -clock sys_clk -max 10.0 $scan_outputs
set_output_delay -clock sys_clk -min 0.0 $scan_outputs

# bound the pins that only follow the shift
# rx_valid carries no chain and nothing samples it against sys_clk while
# shifting. Bound it to the shift period so that its paths stay timed.
set_max_delay $sys_clk_period -ignore_clock_latency -from [get_ports rx_valid]
# Drop the hold check of rx_valid, which has no clock while shifting.
set_false_path -hold -from [get_ports rx_valid]
# phase_strobe and tx_clk carry no chain either and are not observed while
# shifting. Bound them to the shift period in place of a port budget.
set_max_delay $sys_clk_period -ignore_clock_latency -to [get_ports {phase_strobe[*] tx_clk}]
