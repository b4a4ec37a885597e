# Chinook-NCS, shift mode

set sys_clk_period 50.0
set rx_clk_period 0
set tx_clk_forwarded 0
source flow/sdc/clocks.tcl

# hold the test pins at their shift values
# test_mode high puts sys_clk on the receiver through the test mux and passes
# rst_n straight to every domain, so the whole chip shifts on one clock.
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan input of every flop and opens the clock gates.
set_case_analysis 1 [get_ports scan_en]

source flow/sdc/scan_port.tcl
source flow/sdc/async.tcl
