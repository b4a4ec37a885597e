# Fire port, forwarded with tx_clk

set fire_outputs [get_ports {fire_data[*] phase_strobe[*]}]
set_output_delay -clock tx_clk_pin -max 7.7 $fire_outputs
set_output_delay -clock tx_clk_pin -min 0.0 $fire_outputs

# fire_data and phase_strobe change only on the sys_clk edges on which tx_clk
# rises, or would rise while it is stopped, and are captured on the next rising
# edge of tx_clk, 17.02 ns later. The assertion launch_aligned in
# fire_serializer checks this in every simulation. Move the setup launch back
# one sys_clk period to that edge.
set_multicycle_path -setup 2 -start -from [get_clocks sys_clk] -to $fire_outputs
# Move the hold launch with it, back to the edge that raises tx_clk.
set_multicycle_path -hold 1 -start -from [get_clocks sys_clk] -to $fire_outputs
