# Timing repair after the clock tree

# hang the spare flops on the nearest leaves
# They sit on the sys_clk root net, which the tree builder drives only at its
# root, so their clock pins would see the root's slew. Move each to the
# nearest leaf net of the ungated tree that has room for one more load.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_core_sys_clk_regs [$inst getName]]} {
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] <= 8} {
      lappend leaves [list $net {*}[$inst getLocation]]
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match spare_*_flop [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance && [llength [$net getITerms]] <= 8} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    set clock [$inst findITerm CLK]
    $clock disconnect
    $clock connect $best
  }
}

# read the constraints again over the built tree
# SDC_FILE is cleared by now, so the path comes from CHINOOK_SDC.
set ::clock_tree_built 1
read_sdc $::env(CHINOOK_SDC)
set_propagated_clock [all_clocks]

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
