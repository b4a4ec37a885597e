# Clocks, margins, drive and load

# define the root clocks
# rx_clk is left out in shift, where the test mux puts sys_clk in its place.
create_clock -name sys_clk -period $sys_clk_period [get_ports sys_clk]
if {$rx_clk_period > 0} {
  create_clock -name rx_clk -period $rx_clk_period [get_ports rx_clk]
}

# define tx_clk, divided and forwarded
# The buffer is found from its pad, so the name does not depend on how
# synthesis flattens the hierarchy.
if {$tx_clk_forwarded} {
  set tx_pad_net [get_nets -of_objects [get_pins u_pad_tx_clk/c2p]]
  set tx_root_pin [get_pins -of_objects $tx_pad_net -filter "direction == output"]
  # Define the divided clock on u_tx_clk_buf's output, which follows the
  # divider flop, because the tree builder stops on a generated clock at a
  # register output.
  create_generated_clock -name tx_clk -source [get_ports sys_clk] -divide_by 2 $tx_root_pin
  # Forward a copy to the pin, where the fire outputs' budget is counted from.
  create_generated_clock -name tx_clk_pin -source $tx_root_pin -master_clock tx_clk -divide_by 1 [get_ports tx_clk]
  # Time the forwarded clock propagated from the start. Its latency is the
  # buffer and the pad (about 4 ns), which no clock tree changes, and an ideal
  # copy would charge the fire outputs their pad delay without the clock's.
  set_propagated_clock [get_clocks {tx_clk tx_clk_pin}]
}

# add margins for jitter and OCV
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# model the board's drive and load
# Liberty capacitance is in pF, so 8.0 is the 8 pF of the drive chips' inputs.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]
