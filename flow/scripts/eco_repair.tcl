# Timing repair on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHINOOK_ECO_INPUT) $::env(CHINOOK_ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# extract the routed parasitics in a session of their own
# Nets that detour around the SRAM rows come out far longer than the global
# route's estimate, so the repair works from the extracted wires. The
# extraction drops the router's patches from the database, so it runs alone
# and writes only a SPEF, which the repair session reads.
set spef $::env(RESULTS_DIR)/$::env(CHINOOK_ECO_NAME)_before.spef
if {$::env(CHINOOK_ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit 0
}

# take out the fill cells, keep the decap
set fills 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fills
  }
}
puts "eco_repair: $fills fill cells removed"

# note every cell's master, place and nets
set before [dict create]
set nets_before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  dict set nets_before [$inst getName] $names
}

# make the netlist edits of this round
# The incremental global route starts first, so that it routes the nets that
# the edits make.
global_route -start_incremental
set ::eco_touched_nets [dict create]
if {$::env(CHINOOK_ECO_EDITS) ne ""} {
  source $::env(CHINOOK_ECO_EDITS)
}

# read the extraction at sign-off's RC corners
# Sign-off scales the nominal capacitance by 1.12 at the slow corner and 0.88
# at the fast one. The placement estimate goes in first, so that the resizer
# has a model for the nets that it or the edits change, and the SPEF then
# overrides it on the nets that the extraction knows.
foreach {corner factor} {slow 1.12 fast 0.88} {
  exec python3 $::env(CHINOOK_ROOT)/flow/scripts/scale_spef.py $spef \
    $::env(RESULTS_DIR)/$::env(CHINOOK_ECO_NAME)_before_$corner.spef $factor
}
proc read_extraction {} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(CHINOOK_ECO_NAME)_before_$corner.spef
  }
}
read_extraction
report_worst_slack -max
report_worst_slack -min

# mend the drivers that the extracted wires overload
# repair_design judges each net by its own placement estimate, which misses
# the routes that detour around the SRAM rows. A driver over its slew or
# capacitance limit on the extracted wires takes the next larger size of its
# kind, or a buffer beside it that drives the long wire where it is already
# the largest. A new master or buffer leaves the resizer's parasitics stale, so
# the extraction is read again after each round.
if {$::env(CHINOOK_ECO_DRIVERS)} {
  source $::env(CHINOOK_ROOT)/flow/scripts/eco_drivers.tcl
  for {set round 0} {$round < 3} {incr round} {
    set resized [mend_overloaded_drivers]
    read_extraction
    if {$resized == 0} {
      break
    }
  }
}

# balance the root gates' subtrees again on the extracted tree
# The new and removed buffers' nets are routed again with the other changes.
set ::balance_buffer sg13g2_buf_2
set ::balance_step $::env(BALANCE_STEP)
source $::env(CHINOOK_ROOT)/flow/scripts/rebalance_gates.tcl
if {[rebalance_gate_subtrees $::env(BALANCE_TOLERANCE)] > 0} {
  read_extraction
}

# take out clock cells left without loads, and split overloaded clock nets
if {[remove_idle_clock_cells] > 0} {
  read_extraction
}
source $::env(CHINOOK_ROOT)/flow/scripts/clock_leaves.tcl
if {[split_clock_fanout 8] > 0} {
  read_extraction
}

# pad each tree's early leaves on the extraction
# The chains above set each tree's middle; the routed wires also spread the
# leaves within a tree, which a chain cannot mend. Where ECO_LEAF_QUANTILE
# is set, every leaf more than 0.08 ns ahead of that quantile of its tree's
# leaves gets sg13g2_buf_1 pads of about 0.12 ns each, and every leaf more
# than 0.1 ns after it loses pads that the tree stage put right ahead of it.
if {[info exists ::env(ECO_LEAF_QUANTILE)] && $::env(ECO_LEAF_QUANTILE) ne ""} {
  source $::env(CHINOOK_ROOT)/flow/scripts/clock_leaves.tcl
  set ::leaf_pad_buffer sg13g2_buf_1
  set ::leaf_pad_step 0.12
  set ::leaf_group_raise 0.0
  set ::leaf_unpad_tolerance 0.1
  proc leaf_refresh {} {
    read_extraction
  }
  set pads [balance_leaves 1 $::env(ECO_LEAF_QUANTILE) 0.08]
  puts "eco_repair: $pads leaf pads added on the extraction"
  read_extraction
}

# delay early fire port registers on the extracted clock tree
source $::env(CHINOOK_ROOT)/flow/scripts/port_skew_proc.tcl
balance_port_skew $::env(PORT_SKEW_TARGET) {}

# repair slew, capacitance and timing, then legalize
# Buffer removal is left out, since a removed buffer merges the wires of its
# two nets into shapes that the router cannot read.
# The extraction is already at sign-off's corners, so a smaller setup margin serves.
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
source $::env(CHINOOK_ROOT)/flow/scripts/long_nets.tcl
repair_design_helper
repair_timing_helper -setup -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN) \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -skip_buffer_removal -verbose
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
utl::info FLW 970 "Placement violations [check_placement -verbose]."

# close wide gaps with decap before the router sees them
source $::env(CHINOOK_ROOT)/flow/scripts/decap.tcl

# unroute every net on a new, resized or moved cell
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  }
}
set nets [dict create]
dict for {name names} $nets_before {
  if {[$block findInst $name] eq "NULL"} {
    foreach net_name $names {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net_name $net
      }
    }
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
# Also unroute every net on an SRAM or pad pin. The router's own patches at
# these off-grid pins read back as diagonal wires (DRT-1010), which stop an
# incremental detailed route.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $::eco_touched_nets {
  if {[$block findNet $name] ne "NULL"} {
    dict set nets $name $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_repair: [llength $changed] cells changed, [dict size $nets] nets unrouted"
global_route -end_incremental

# route the changed nets and repair their antennas
set route_args [list -verbose 1 -output_drc $::env(REPORTS_DIR)/$::env(CHINOOK_ECO_NAME)_drc.rpt]
detailed_route {*}$route_args
for {set round 0} {$round < $::env(CHINOOK_ECO_ANTENNA_ROUNDS)} {incr round} {
  if {![repair_antennas -ratio_margin 30]} {
    break
  }
  detailed_route {*}$route_args
}
check_antennas

# fill the rows again
# filler_placement reuses the placement that detailed_placement read, which
# lacks the decap that decap.tcl has since added by odb, so the fillers would
# overlap it. check_placement reads the database again first. An antenna
# repair that inserts diodes does the same, but a round may have none.
check_placement
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# write the repaired layout
orfs_write_db $::env(RESULTS_DIR)/$::env(CHINOOK_ECO_OUTPUT)
