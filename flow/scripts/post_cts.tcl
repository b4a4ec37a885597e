# Timing repair after the clock tree

# read the constraints again over the built tree
# SDC_FILE is cleared by now, so the path comes from CHINOOK_SDC.
set ::clock_tree_built 1
read_sdc $::env(CHINOOK_SDC)
set_propagated_clock [all_clocks]

# balance the root gates' subtrees
# The gates' enables are timed after this, so they see the added delay.
set ::balance_buffer sg13g2_buf_2
source $::env(CHINOOK_ROOT)/flow/scripts/balance_gates.tcl
balance_gate_subtrees 3 0.08

# settle the lockup latches on the built tree
# A lockup latch is needed only where the next flop's clock comes later than
# the launching flop's. Where it comes earlier the latch only costs the func
# check half a cycle, since sign-off times the scan path at the func period,
# so such a latch is taken out.
estimate_parasitics -placement
source $::env(CHINOOK_ROOT)/flow/scripts/lockup_latches.tcl
settle_lockup_latches $::env(RESULTS_DIR)/3_6_scan_chains.tsv $::env(RESULTS_DIR)/4_1_scan_chains.tsv

# keep the fire port out of the repair
# With both corners loaded, tx_clk_pin gets the latency of one corner against
# data of the other, and the flow shows misses of about 2 ns on fire_data and
# phase_strobe that a single-corner session does not. The fire port is timed
# and mended in single-corner sessions instead (fire_hold.tcl).
set_false_path -to [get_ports {fire_data[*] phase_strobe[*]}]

# repair setup, then hold
estimate_parasitics -placement
repair_timing_helper

# legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
