# Asynchronous pins and clock crossings

# bound every asynchronous path to one sys_clk period
set async_bound 8.51

# bound the asynchronous pins
# These pins have no clock at the board and each meets a two-flop synchronizer
# (rst_n also the reset bypass). Bound pad to first stage to one cycle, so that
# the synchronizers keep their settling time.
set async_inputs [get_ports {rst_n fault_n enc_a enc_b mbist_en}]
set_max_delay $async_bound -ignore_clock_latency -from $async_inputs
# Drop their hold check, which has no meaning for a pin without a clock.
set_false_path -hold -from $async_inputs

# bound the crossings between rx_clk and sys_clk
# The clocks are unrelated. The FIFO's Gray pointers, the overflow flag and the
# receiver's reset cross through sync_2ff, and the FIFO words are read two edges
# after they settle. Bound each direction to one cycle, so that a pointer's bits
# reach the first stage within one cycle of each other.
if {$rx_clk_period > 0} {
  # Bound the write pointer, the words and the overflow flag into sys_clk.
  set_max_delay $async_bound -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks sys_clk]
  # Bound the read pointer and the released reset into rx_clk.
  set_max_delay $async_bound -ignore_clock_latency -from [get_clocks sys_clk] -to [get_clocks rx_clk]
  # Drop the hold check into sys_clk, which has no meaning between unrelated clocks.
  set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks sys_clk]
  # Drop the hold check into rx_clk for the same reason.
  set_false_path -hold -from [get_clocks sys_clk] -to [get_clocks rx_clk]
}
