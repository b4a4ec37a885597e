# Shift-mode hold repair

# load both corners with the shift constraints
# In shift the receiver and the scan inputs run on sys_clk through its whole
# tree, while rx_data has a minimum input delay of 0 at the pin, so these
# inputs need about 2.7 ns of hold delay at the slow corner that the func
# repair never sees.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
read_sdc $::env(CHINOOK_ROOT)/flow/sdc/chinook_shift.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -min

# repair hold alone
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# legalize the delay cells
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
utl::info FLW 980 "Placement violations [check_placement -verbose]."
global_connect
estimate_parasitics -placement
report_worst_slack -min
write_db $::env(RESULTS_DIR)/4_cts.odb
