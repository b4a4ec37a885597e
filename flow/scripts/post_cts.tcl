# Timing repair after the clock tree

# read the constraints again over the built tree
# SDC_FILE is cleared by now, so the path comes from CHINOOK_SDC.
set ::clock_tree_built 1
read_sdc $::env(CHINOOK_SDC)
set_propagated_clock [all_clocks]

# free the band trunks and the group gates' output nets
source $::env(CHINOOK_ROOT)/flow/scripts/band_split.tcl
release_band_nets
release_group_nets

# give far registers and those on branch nets leaves of their own
set ::leaf_buffer sg13g2_buf_4
set ::leaf_repeat_buffer sg13g2_buf_8
set ::leaf_repeat_um 300
source $::env(CHINOOK_ROOT)/flow/scripts/clock_leaves.tcl
lift_branch_sinks 150 100
gather_far_sinks 150 100

# hang the group gates early on their roots' trees
# The margin leaves each group gate a little early, for its balance chain.
source $::env(CHINOOK_ROOT)/flow/scripts/balance_gates.tcl
lift_group_gates 0.1 400

# keep every clock net within the fanout limit of 8
split_clock_fanout 8

# bring each gate's early leaves up to its late ones
# The target is a high quantile of the gate's leaves, so that the subtree's
# range is set by its few latest leaves.
# One sg13g2_buf_1 ahead of a leaf adds about 0.12 ns at the slow corner,
# for less power than the larger buffers.
set ::leaf_pad_buffer sg13g2_buf_1
set ::leaf_pad_step 0.12
set ::leaf_group_raise 0.2
balance_leaves 3 0.8 0.08

# balance the root gates' subtrees
# The gates' enables are timed after this, so they see the added delay.
# One sg13g2_buf_2 in a chain adds about 0.11 ns at the slow corner.
set ::balance_buffer sg13g2_buf_2
set ::balance_step 0.11
balance_gate_subtrees 5 0.05 roots
balance_gate_subtrees 5 0.05 groups

# set the balance again on the legal placement
# The balance buffers stand on their gates until they are legalized, and the
# moves lengthen the chains' wires.
detailed_placement
estimate_parasitics -placement
source $::env(CHINOOK_ROOT)/flow/scripts/rebalance_gates.tcl
rebalance_gate_subtrees 0.05

# keep the SRAM clocks a set time ahead of the registers
balance_macro_clocks sg13g2_buf_16 1.1 0.1
detailed_placement

# settle the lockup latches on the built tree
# A lockup latch is needed only where the next flop's clock comes later than
# the launching flop's. Where it comes earlier the latch only costs the func
# check half a cycle, since sign-off times the scan path at the func period,
# so such a latch is taken out.
estimate_parasitics -placement
source $::env(CHINOOK_ROOT)/flow/scripts/lockup_latches.tcl
settle_lockup_latches $::env(RESULTS_DIR)/3_6_scan_chains.tsv $::env(RESULTS_DIR)/4_1_scan_chains.tsv
# a moved latch can take a full leaf over the fanout limit
split_clock_fanout 8
detailed_placement

# buffer the wires that the latches now drive
# A latch stands beside its launching flop, so its output runs to the next
# chain segment, which can lie across the core.
source $::env(CHINOOK_ROOT)/flow/scripts/long_nets.tcl
estimate_parasitics -placement
repair_design_helper
detailed_placement

# keep the fire port out of the repair
# With both corners loaded, tx_clk_pin gets the latency of one corner against
# data of the other, and the flow shows misses of about 2 ns on fire_data and
# phase_strobe that a single-corner session does not. The fire port is timed
# and mended in single-corner sessions instead (fire_hold.tcl).
set_false_path -to [get_ports {fire_data[*] phase_strobe[*]}]

# repair setup, then hold with a setup margin of its own
# A delay cell that buys 0.3 ns of hold at the fast corner costs about 0.65 ns
# of setup at the slow one. Hold repair first leaves alone every path whose
# setup slack would fall below HOLD_SETUP_MARGIN, and a second pass mends
# what that left with the plain margin.
estimate_parasitics -placement
repair_timing_helper -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# take out clock cells left without loads
remove_idle_clock_cells

# legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
