# Netlist edits of the final ECO

set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDbUnitsPerMicron]

proc eco_touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::eco_touched_nets [$net getName] $net
  }
}

proc eco_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# find the pin that carries the chain on from a flop's output net
# The search passes through buffers, which repair may share between the chain
# and functional loads, so the pin itself is what moves.
proc eco_chain_target {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[eco_is_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && $master eq "sg13g2_dllrq_1") ||
          ($pin eq "A1" && [string match scan_out_mux_* [$inst getName]])} {
        lappend found $iterm
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 992 "eco_edits: [llength $found] chain pins after [$net getName]"
  }
  return [lindex $found 0]
}

proc eco_move {iterm net} {
  eco_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
}

# take out buffers that a move left without loads
proc eco_prune {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} {
      return
    }
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    eco_touch $upstream
    incr ::eco_pruned
    set net $upstream
  }
}

# move a scan flop to just after another one in its chain
proc eco_scan_move {name after_name} {
  set flop [$::eco_block findInst $name]
  set after [$::eco_block findInst $after_name]
  if {$flop eq "NULL" || $after eq "NULL"} {
    utl::error FLW 993 "eco_edits: no instance $name or $after_name"
  }

  # close the gap that the flop leaves
  set scan_in [[$flop findITerm SCD] getNet]
  set target [eco_chain_target [[$flop findITerm Q] getNet]]
  set left [$target getNet]
  eco_move $target $scan_in
  [$flop findITerm SCD] disconnect
  eco_prune $left

  # open the chain after the other flop
  set target [eco_chain_target [[$after findITerm Q] getNet]]
  set feed [$target getNet]
  eco_move $target [[$flop findITerm Q] getNet]
  [$flop findITerm SCD] connect $feed
}

# rewrite the chain table in the new order
proc eco_table_move {rows name after_name} {
  set moved ""
  set kept {}
  foreach row $rows {
    if {[lindex $row 2] eq "flop" && [string map {\\ {}} [lindex $row 3]] eq $name} {
      set moved $row
    } else {
      lappend kept $row
    }
  }
  set result {}
  foreach row $kept {
    lappend result $row
    if {[lindex $row 2] eq "flop" && [string map {\\ {}} [lindex $row 3]] eq $after_name} {
      lappend result [lreplace $moved 0 0 [lindex $row 0]]
    }
  }
  return $result
}

proc eco_table_number {rows} {
  set result {}
  set chain ""
  foreach row $rows {
    if {[lindex $row 0] ne $chain} {
      set chain [lindex $row 0]
      set position 0
    }
    lappend result [lreplace $row 1 1 $position]
    if {[lindex $row 2] eq "flop"} {
      incr position
    }
  }
  return $result
}

set eco_pruned 0
set table [open $::env(RESULTS_DIR)/4_1_scan_chains.tsv]
gets $table header
set rows {}
while {[gets $table line] >= 0} {
  lappend rows [split $line \t]
}
close $table

# keep each synchronizer's first stage off the lockup latches
# A first stage may feed only its second stage, and a lockup latch after it is
# a second load that the crossing check rejects. The second stage follows the
# first one in the chain instead, so that the latch hangs on the second stage.
foreach row $rows {
  if {[lindex $row 2] ne "flop" || ![string match *stage1* [lindex $row 3]]} {
    continue
  }
  set first [$eco_block findInst [lindex $row 3]]
  set load [eco_chain_target [[$first findITerm Q] getNet]]
  if {[[[$load getInst] getMaster] getName] ne "sg13g2_dllrq_1"} {
    continue
  }
  set second_name [string map {stage1 q} [lindex $row 3]]
  set second [$eco_block findInst $second_name]
  if {$second eq "NULL"} {
    utl::error FLW 994 "eco_edits: no second stage $second_name"
  }
  eco_scan_move $second_name [lindex $row 3]
  set rows [eco_table_move $rows [string map {\\ {}} $second_name] [string map {\\ {}} [lindex $row 3]]]
  puts "eco_edits: [lindex $row 3] now feeds $second_name in its chain"
}

puts "eco_edits: $eco_pruned buffers left without loads taken out"
set table [open $::env(RESULTS_DIR)/6_scan_chains.tsv w]
puts $table $header
foreach row [eco_table_number $rows] {
  puts $table [join $row \t]
}
close $table

# buffer the shift enable of the clock gates
# The net is constant in every mode, so the repair leaves its loads (over 200
# with the group gates) on one driver. Drive each run of 8 gates, in placement order, from a buffer at
# their centre, and each run of 8 buffers from the level above.
proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net is found from the free gate's SCE pin, since synthesis names it
# after its last port (u_core.scan_shift, which reaches every group gate).
set free_gate [$eco_block findInst u_core.u_clock_reset.u_free_gate.u_cell]
if {$free_gate eq "NULL"} {
  utl::error FLW 995 "eco_edits: no instance u_core.u_clock_reset.u_free_gate.u_cell"
}
set shift_net [[$free_gate findITerm SCE] getNet]
if {$shift_net eq "NULL"} {
  utl::error FLW 996 "eco_edits: the free gate's SCE pin is unconnected"
}
puts "eco_edits: shift enable net [$shift_net getName], [llength [$shift_net getITerms]] pins"
set keyed {}
foreach iterm [$shift_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [eco_centre [$iterm getInst]] x y
    set band [expr {$y / round(100.0 * $eco_dbu)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $iterm]
  }
}
set loads {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend loads [lindex $item 2]
}
set level 0
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
while {[llength $loads] > 8} {
  set drivers {}
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [eco_centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name shift_enable_buf_${level}_[llength $drivers]
    set buffer [odb::dbInst_create $eco_block $buffer_master $name]
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $eco_block ${name}_out]
    [$buffer findITerm X] connect $net
    foreach iterm $group {
      eco_move $iterm $net
    }
    lappend drivers [$buffer findITerm A]
  }
  puts "eco_edits: shift enable level $level, [llength $drivers] buffers for [llength $loads] loads"
  set loads $drivers
  incr level
}
foreach iterm $loads {
  if {[$iterm getNet] ne $shift_net} {
    $iterm connect $shift_net
  }
}
eco_touch $shift_net

# size the clock drivers on the routed wires
# The tree was sized on placement estimates, and branch routes that detour
# around the SRAM rows gave some nets over 0.4 ns of slew at the slow corner,
# which made their leaves up to 0.9 ns late. A clock buffer whose loads see
# more than CLOCK_SLEW_LIMIT on the extraction takes the next larger size,
# which moves no wire. A root gate cannot be sized, so one whose output is
# that slow gets an sg13g2_buf_8 behind it; the balance chain, where the gate
# has one, goes between the two.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set slew_limit $::env(CLOCK_SLEW_LIMIT)
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc eco_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
  }
  return $worst
}

set upsized 0
set gate_drivers 0
foreach net [$eco_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set index [lsearch $sizes $master]
  if {($index < 0 || $index == [llength $sizes] - 1) && $master ne "sg13g2_slgcp_1"} {
    continue
  }
  set slew [eco_load_slew $net]
  if {$slew <= $slew_limit} {
    continue
  }
  if {$master eq "sg13g2_slgcp_1"} {
    set name clkdrv_[incr gate_drivers]
    set buffer [odb::dbInst_create $eco_block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set input [odb::dbNet_create $eco_block ${name}_in]
    $input setSigType CLOCK
    set clock [$inst findITerm GCLK]
    $clock disconnect
    $clock connect $input
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    eco_touch $input
    eco_touch $net
    puts [format "eco_edits: %s drives %.3f ns of slew, buffered" [$inst getName] $slew]
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
  eco_touch $net
  incr upsized
  puts [format "eco_edits: %s %s -> %s, %.3f ns of slew" [$inst getName] $master [lindex $sizes [expr {$index + 1}]] $slew]
}
puts "eco_edits: $upsized clock buffers sized up, $gate_drivers root gates buffered"
