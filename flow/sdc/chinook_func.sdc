# Chinook-NCS, func mode

set sys_clk_period 8.51
set rx_clk_period 10.0
set tx_clk_forwarded 1
source flow/sdc/clocks.tcl

# hold the test pins at their printing values
# test_mode low selects rx_clk at the test mux and the synchronized resets.
set_case_analysis 0 [get_ports test_mode]
# scan_en low holds every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]

source flow/sdc/rx_port.tcl
source flow/sdc/fire_port.tcl
source flow/sdc/async.tcl
