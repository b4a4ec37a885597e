# Scan chains and spare groups

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set band [expr {round(40.0 * $dbu)}]

proc net_of {pin_name} {
  lassign [split $pin_name /] inst_name term_name
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "scan_chains: no instance $inst_name"
  }
  return [[$inst findITerm $term_name] getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# make a cell at a point, to be legalized at the end
proc add_cell {master_name name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "scan_chains: cannot create $name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    utl::error FLW 952 "scan_chains: cannot create net $name"
  }
  return $net
}

# find the fire port register behind each scan-out pad
# Each chain ends on the register that drives its fire_data pad, so that the
# pin is driven by that register alone in every mode and the scan-out path has
# the fire port's own clock latency. Repair may have put buffers on the way.
proc fire_register {chain} {
  set net [net_of u_pad_fire_data_$chain/c2p]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 954 "scan_chains: no driver on fire_data\[$chain\]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      return $inst
    }
    if {![string match sg13g2_buf_* $master]} {
      utl::error FLW 955 "scan_chains: fire_data\[$chain\] is driven by $master, not a register"
    }
    set net [[$inst findITerm A] getNet]
  }
}
set chain_ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [fire_register $chain]
  lappend chain_ends $end
  puts "scan_chains: chain $chain ends on [$end getName]"
}

# find the root branch of a clock net
# A group gate's output buffer (u_drive) and the gate itself are passed, so a
# register behind a group gate joins the branch of the root gate above it. In
# shift every gate is open and the tree balances a root branch as one.
proc root_branch {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_buf_8" && [string match *u_drive [$inst getName]]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$master eq "sg13g2_slgcp_1" && ![string match *u_clock_reset.* [$inst getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $net
}

# sort the scan flops by clock branch
# A branch is the cell or pad that drives the flop's clock net before the tree:
# one of the root clock gates or the receiver's clock mux.
set branches [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || $inst in $chain_ends} {
    continue
  }
  set clock_net [root_branch [[$inst findITerm CLK] getNet]]
  set branch [$clock_net getName]
  dict lappend branches $branch $inst
}
dict for {branch flops} $branches {
  puts "scan_chains: branch $branch, [llength $flops] flops"
}

# order flops in a serpentine of 40 um bands
proc serpentine_order {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {$y / $::band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# order each branch by clock net, each net's flops in a serpentine
# Within a root branch the flops hang on the root's own net or behind one of
# its group gates, whose trees arrive up to a few tenths of a nanosecond
# apart. A chain that steps between them at every flop needed about 220 hold
# cells in shift in the release 1.2 candidate, so the chain takes each clock
# net's flops together, and the nets in a serpentine of their centroids.
proc serpentine {flops} {
  set by_net [dict create]
  foreach inst $flops {
    dict lappend by_net [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {name members} $by_net {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set proxy [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $name]
    lappend centres $proxy
  }
  set keyed {}
  foreach proxy $centres {
    lassign $proxy x y name
    set row [expr {$y / $::band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $name]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[serpentine_order [dict get $by_net [lindex $item 2]]]
  }
  return [pair_synchronizers $ordered]
}

# put each synchronizer's second stage right after its first
# A first stage may feed only its second stage, so a lockup latch or a
# scan-out after it would be a second load, which the crossing check rejects.
proc pair_synchronizers {flops} {
  set seconds [dict create]
  foreach inst $flops {
    set name [$inst getName]
    if {[string match *.stage1* $name]} {
      set second [$::block findInst [string map {.stage1 .q} $name]]
      if {$second ne "NULL" && $second in $flops} {
        dict set seconds $name $second
      }
    }
  }
  set moved [dict values $seconds]
  set ordered {}
  foreach inst $flops {
    if {$inst in $moved} {
      continue
    }
    lappend ordered $inst
    if {[dict exists $seconds [$inst getName]]} {
      lappend ordered [dict get $seconds [$inst getName]]
    }
  }
  return $ordered
}

# order the fire path's branch last, next to the chain ends
set rx_branch [[net_of u_core.u_clock_reset.u_rx_clk_mux.u_cell/X] getName]
set fire_branch [[[lindex $chain_ends 0] findITerm CLK] getNet]
set fire_branch [$fire_branch getName]
set branch_order {}
foreach branch [lsort [dict keys $branches]] {
  if {$branch ne $rx_branch && $branch ne $fire_branch} {
    lappend branch_order $branch
  }
}
if {[dict exists $branches $fire_branch]} {
  lappend branch_order $fire_branch
}
set rx_flops [serpentine [dict get $branches $rx_branch]]
set other_flops {}
foreach branch $branch_order {
  lappend other_flops {*}[serpentine [dict get $branches $branch]]
}
set total [expr {[llength $rx_flops] + [llength $other_flops] + $chain_count}]
puts "scan_chains: $total scan flops in [dict size $branches] branches"

# start every chain on the receiver's branch
# In shift the scan inputs have no minimum delay at the pins. A chain that
# starts on the deep sys_clk tree needs about 2.7 ns of delay cells after its
# pin at the slow corner, which the rx_data budget in func cannot spare. The
# receiver's tree is short, so a slice of its flops heads each chain.
set chains {}
set rx_first 0
set other_first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set rx_count [expr {[llength $rx_flops] / $chain_count + ($chain < [llength $rx_flops] % $chain_count ? 1 : 0)}]
  set other_count [expr {$length - $rx_count - 1}]
  lappend chains [concat [lrange $rx_flops $rx_first [expr {$rx_first + $rx_count - 1}]] \
    [lrange $other_flops $other_first [expr {$other_first + $other_count - 1}]]]
  incr rx_first $rx_count
  incr other_first $other_count
}

# end each chain on its fire port register
set ended {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend ended [concat [lindex $chains $chain] [list [lindex $chain_ends $chain]]]
}
set chains $ended

# find the scan pins at the pads
set test_mode_net [net_of u_pad_test_mode/p2c]
set scan_en_net [net_of u_pad_scan_en/p2c]

# build the enable from scan_en and test_mode
# One kit cell at the south pads, then a buffer; repair_design below builds the
# fanout tree to every SE pin.
lassign [centre [$block findInst u_pad_scan_en]] pad_x pad_y
set core [$block getCoreArea]
set enable_y [expr {[$core yMin] + round(20 * $dbu)}]
set enable_gate [add_cell sg13g2_and2_1 scan_enable_and $pad_x $enable_y]
set enable_raw [new_net scan_enable_raw]
[$enable_gate findITerm A] connect $scan_en_net
[$enable_gate findITerm B] connect $test_mode_net
[$enable_gate findITerm X] connect $enable_raw
set enable_buffer [add_cell sg13g2_buf_8 scan_enable_buf $pad_x [expr {$enable_y + round(4 * $dbu)}]]
set enable_net [new_net scan_enable]
[$enable_buffer findITerm A] connect $enable_raw
[$enable_buffer findITerm X] connect $enable_net

# buffer test_mode at its pad
# The pad's input cell drives only this buffer, so that the long net to the
# receiver's clock mux, the reset muxes and the enable gate has a cell's drive
# and repair_design can buffer it further.
set test_mode_pad [$block findInst u_pad_test_mode]
set pad_box [$test_mode_pad getBBox]
set test_mode_y [expr {[$core yMin] + round(8 * $dbu)}]
set test_mode_buffer [add_cell sg13g2_buf_4 test_mode_buf \
  [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}] $test_mode_y]
set test_mode_loads {}
foreach iterm [$test_mode_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend test_mode_loads $iterm
  }
}
set buffered_test_mode [new_net test_mode_buffered]
foreach iterm $test_mode_loads {
  $iterm disconnect
  $iterm connect $buffered_test_mode
}
[$test_mode_buffer findITerm A] connect $test_mode_net
[$test_mode_buffer findITerm X] connect $buffered_test_mode
puts "scan_chains: test_mode buffered at its pad for [llength $test_mode_loads] loads"

# stitch each chain
set enable_pins {}
set order_file $::env(RESULTS_DIR)/3_6_scan_chains.tsv
set order [open $order_file w]
puts $order "chain\tposition\tkind\tinstance\tclock"
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set previous_net [net_of u_pad_rx_data_$chain/p2c]
  set previous_clock ""
  set position 0
  set chain_latches 0
  set previous_branch ""
  foreach inst $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    set branch [root_branch $clock_net]

    # hold the bit for half a cycle where the chain changes branch
    # A lockup latch on the launching branch's clock, open while it is low,
    # lets the next branch's edge come late by up to half the shift period.
    if {$previous_branch ne "" && $branch ne $previous_branch} {
      lassign [centre $inst] x y
      set latch [add_cell sg13g2_dllrq_1 scan_lockup_$latches $x $y]
      set tie [add_cell sg13g2_tiehi scan_lockup_tie_$latches $x $y]
      set tie_net [new_net scan_lockup_high_$latches]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect $previous_clock
      set kept [$previous_net isDoNotTouch]
      $previous_net setDoNotTouch 0
      [$latch findITerm D] connect $previous_net
      $previous_net setDoNotTouch $kept
      set latch_net [new_net scan_lockup_q_$latches]
      [$latch findITerm Q] connect $latch_net
      puts $order "$chain\t$position\tlockup\t[$latch getName]\t[$previous_clock getName]"
      set previous_net $latch_net
      incr latches
      incr chain_latches
    }

    # The tx_clk divider's output net is dont_touch (keep_clock_cells.tcl), so
    # lift the mark while its next flop is connected.
    set kept [$previous_net isDoNotTouch]
    $previous_net setDoNotTouch 0
    [$inst findITerm SCD] connect $previous_net
    $previous_net setDoNotTouch $kept
    lappend enable_pins [$inst findITerm SCE]
    puts $order "$chain\t$position\tflop\t[$inst getName]\t[$clock_net getName]"
    set q_term [$inst findITerm Q]
    set q_net [$q_term getNet]
    if {$q_net eq "NULL"} {
      set q_net [new_net scan_q_[$inst getId]]
      $q_term connect $q_net
    }
    set previous_net $q_net
    set previous_clock $clock_net
    set previous_branch $branch
    incr position
  }

  puts "scan_chains: chain $chain rx_data\[$chain\] -> fire_data\[$chain\], [llength $flops] flops,\
    $chain_latches lockup latches, last [[lindex $flops end] getName]"
}
close $order
puts "scan_chains: $latches lockup latches, order in $order_file"

# build the enable tree
# The enable is constant in every mode, so repair_design leaves its fanout
# alone. Drive each run of 8 SE pins in chain order, which is also local, from
# a buffer at their centre, and each run of 8 buffers from the level above.
set loads $enable_pins
set level 0
while {[llength $loads] > 8} {
  set drivers {}
  set master [expr {$level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set index [llength $drivers]
    set buffer [add_cell $master scan_enable_buf_${level}_$index \
      [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set net [new_net scan_enable_${level}_$index]
    [$buffer findITerm X] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    lappend drivers [$buffer findITerm A]
  }
  puts "scan_chains: enable tree level $level, [llength $drivers] buffers for [llength $loads] loads"
  set loads $drivers
  incr level
}
foreach iterm $loads {
  $iterm connect $enable_net
}

# connect the new cells' supplies
global_connect

# add the spare groups
source $::env(CHINOOK_ROOT)/flow/scripts/spares.tcl

# buffer the new nets and the long ones, then legalize
source $::env(CHINOOK_ROOT)/flow/scripts/long_nets.tcl
estimate_parasitics -placement
repair_design_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
utl::info FLW 953 "Placement violations [check_placement -verbose]."
global_connect

# report nets over the fanout limit, which the clock trees still have to mend
set over 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$loads > 8} {
    incr over
    if {$over <= 10} {
      puts "scan_chains: net [$net getName] has $loads loads"
    }
  }
}
puts "scan_chains: $over nets over a fanout of 8"

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area
orfs_write_db $::env(RESULTS_DIR)/3_6_scan.odb
