# Receiver port, source synchronous on rx_clk

set rx_inputs [get_ports {rx_valid rx_data[*]}]
set_input_delay -clock rx_clk -max 4.5 $rx_inputs
set_input_delay -clock rx_clk -min 0.0 $rx_inputs
