# Fire port, forwarded with tx_clk

set fire_outputs [get_ports {fire_data[*] phase_strobe[*]}]
set_output_delay -clock tx_clk_pin -max 7.7 $fire_outputs
set_output_delay -clock tx_clk_pin -min 0.0 $fire_outputs

# fire_data changes only on the sys_clk edge on which tx_clk rises, or while
# tx_clk is stopped, and is captured on the next rising edge of tx_clk, 17.02 ns
# later. Move the setup launch back one sys_clk period to that edge.
# phase_strobe follows every sys_clk edge and keeps the single-period check.
set_multicycle_path -setup 2 -start -from [get_clocks sys_clk] -to [get_ports {fire_data[*]}]
# Move the hold launch with it, back to the edge that raises tx_clk.
set_multicycle_path -hold 1 -start -from [get_clocks sys_clk] -to [get_ports {fire_data[*]}]
