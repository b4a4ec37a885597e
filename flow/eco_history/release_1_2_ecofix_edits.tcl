# Last repair round's edits for the repaired release 1.2 layout (commit 96b9374, variant ecofix)

# rename the final ECO's drive buffers
# eco_drivers.tcl numbers its buffers eco_drive_N from 0 in every round, so a
# round that buffers a wire after the final ECO did would take a name that is
# already in use, and dbInst_create returns NULL.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^eco_drive_([0-9]+)$} [$inst getName] -> number]} {
    if {![$inst rename eco_final_drive_$number]} {
      utl::error FLW 995 "eco_fix_edits: cannot rename [$inst getName]"
    }
    incr renamed
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^eco_drive_([0-9]+)_out$} [$net getName] -> number]} {
    if {![$net rename eco_final_drive_${number}_out]} {
      utl::error FLW 994 "eco_fix_edits: cannot rename [$net getName]"
    }
  }
}
puts "eco_fix_edits: $renamed drive buffers of the final ECO renamed"

# continue the clock cell numbers of the earlier stages
# The fanout split and the leaf buffers count their names from 1 in each
# session, and the tree stage has already used the first numbers.
foreach {prefix counter} {clkfan ::fanout_split_count clkleaf ::leaf_count clkram ::leaf_count clkrep ::leaf_repeat_count} {
  if {![info exists $counter]} {
    set $counter 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${prefix}_(\[0-9\]+)\$" [$inst getName] -> number]} {
      set $counter [expr {max([set $counter], $number)}]
    }
  }
}
puts "eco_fix_edits: clock cells numbered from clkfan_[expr {$::fanout_split_count + 1}],\
  clkleaf_[expr {$::leaf_count + 1}] and clkrep_[expr {$::leaf_repeat_count + 1}]"

# straighten the buffer chains of scan crossings that detour
# A lockup latch drives the first flop of the next clock's part of its chain,
# often across the die, through wire buffers that were placed for the chain
# order before the final ECO dropped the latches that the built tree made
# needless. In the repaired layout, scan_lockup_8's chain of eight buffers ran
# 2,940 um for a straight distance of 1,929 um and set the worst setup slack
# (+0.54 ns on its SCD pin in func and mbist, slow). Where a chain runs more than
# 15% and 100 um longer than the straight distance, its buffers are set evenly
# along the shortest of these paths that keeps every buffer 20 um clear of the
# macros and is at least 13% shorter than the chain: the straight line, the two
# L shapes, and the Z shapes through the middle of each gap between the
# macros. Smaller buffers become sg13g2_buf_8. The round's legalization then finds them rows, and the nets
# on moved or resized cells are routed again.
proc chinook_cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc chinook_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
# points at equal steps along a path of corners
proc chinook_points_along {corners count} {
  set total 0
  for {set i 1} {$i < [llength $corners]} {incr i} {
    set total [expr {$total + [chinook_distance [lindex $corners [expr {$i - 1}]] [lindex $corners $i]]}]
  }
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set want [expr {$total * $k / double($count + 1)}]
    for {set i 1} {$i < [llength $corners]} {incr i} {
      set a [lindex $corners [expr {$i - 1}]]
      set b [lindex $corners $i]
      set step [chinook_distance $a $b]
      if {$want <= $step || $i == [llength $corners] - 1} {
        set f [expr {$step > 0 ? $want / double($step) : 0.0}]
        lappend points [list [expr {round([lindex $a 0] + $f * ([lindex $b 0] - [lindex $a 0]))}] \
          [expr {round([lindex $a 1] + $f * ([lindex $b 1] - [lindex $a 1]))}]]
        break
      }
      set want [expr {$want - $step}]
    }
  }
  return $points
}
proc chinook_straighten_scan_crossings {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clear [expr {20 * $dbu}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
        [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
    }
  }
  set core [$block getCoreArea]
  # the middles of the gaps between the macros' keep-outs, across and up
  foreach axis {x y} low_index {0 1} high_index {2 3} core_low [list [$core xMin] [$core yMin]] core_high [list [$core xMax] [$core yMax]] {
    set spans [lsort -integer -index 0 [lmap box $keepouts {list [lindex $box $low_index] [lindex $box $high_index]}]]
    set gaps {}
    set reach $core_low
    foreach span $spans {
      lassign $span low high
      if {$low > $reach} {
        lappend gaps [expr {($reach + $low) / 2}]
      }
      set reach [expr {max($reach, $high)}]
    }
    if {$reach < $core_high} {
      lappend gaps [expr {($reach + $core_high) / 2}]
    }
    set gaps_$axis $gaps
  }
  set buffer8 [[ord::get_db] findMaster sg13g2_buf_8]
  set straightened 0
  foreach latch [$block getInsts] {
    if {![string match scan_lockup_* [$latch getName]]} {
      continue
    }
    set q [$latch findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
      continue
    }
    # follow the single-load buffers from the latch to the chain's next flop
    set net [$q getNet]
    set chain {}
    set previous [chinook_cell_center $latch]
    set length 0
    set end NULL
    while 1 {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set load [[lindex $loads 0] getInst]
      set length [expr {$length + [chinook_distance $previous [chinook_cell_center $load]]}]
      set previous [chinook_cell_center $load]
      if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
        lappend chain $load
        set net [[$load findITerm X] getNet]
        continue
      }
      set end $load
      break
    }
    if {$end eq "NULL" || [llength $chain] == 0} {
      continue
    }
    set start [chinook_cell_center $latch]
    set finish [chinook_cell_center $end]
    set direct [chinook_distance $start $finish]
    if {$length <= 1.15 * $direct || $length - $direct <= 100 * $dbu} {
      continue
    }
    # take the shortest path whose points all keep clear of the macros: the
    # straight line, the two L shapes, or a Z through a gap between macros
    set paths [list [list $start $finish] \
      [list $start [list [lindex $finish 0] [lindex $start 1]] $finish] \
      [list $start [list [lindex $start 0] [lindex $finish 1]] $finish]]
    foreach x $gaps_x {
      lappend paths [list $start [list $x [lindex $start 1]] [list $x [lindex $finish 1]] $finish]
    }
    foreach y $gaps_y {
      lappend paths [list $start [list [lindex $start 0] $y] [list [lindex $finish 0] $y] $finish]
    }
    set chosen {}
    set best_length 0
    foreach corners $paths {
      set path_length 0
      for {set i 1} {$i < [llength $corners]} {incr i} {
        set path_length [expr {$path_length + [chinook_distance [lindex $corners [expr {$i - 1}]] [lindex $corners $i]]}]
      }
      if {$path_length > 0.87 * $length || ($chosen ne {} && $path_length >= $best_length)} {
        continue
      }
      set points [chinook_points_along $corners [llength $chain]]
      set clash 0
      foreach point $points {
        lassign $point x y
        if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
          set clash 1
        }
        foreach box $keepouts {
          lassign $box x0 y0 x1 y1
          if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set clash 1
          }
        }
      }
      if {!$clash} {
        set chosen $points
        set best_length $path_length
      }
    }
    if {$chosen eq {}} {
      puts "eco_fix_edits: [$latch getName] chain of [llength $chain] buffers runs\
        [format %.0f [expr {$length / double($dbu)}]] um for [format %.0f [expr {$direct / double($dbu)}]] um,\
        but no shorter path keeps clear of the macros; left as it is"
      continue
    }
    foreach buffer $chain point $chosen {
      if {[[$buffer getMaster] getName] ne "sg13g2_buf_8" && [[$buffer getMaster] getName] ne "sg13g2_buf_16"} {
        $buffer swapMaster $buffer8
      }
      set box [$buffer getBBox]
      lassign $point x y
      $buffer setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
      $buffer setPlacementStatus PLACED
    }
    puts "eco_fix_edits: [$latch getName] chain of [llength $chain] buffers ran\
      [format %.0f [expr {$length / double($dbu)}]] um for [format %.0f [expr {$direct / double($dbu)}]] um; set along a path of [format %.0f [expr {$best_length / double($dbu)}]] um"
    incr straightened
  }
  return $straightened
}
puts "eco_fix_edits: [chinook_straighten_scan_crossings] scan crossings straightened"

# bring the spare groups within reach of the channel rows
# Since the decap step fills the rows of the SRAM channels, those rows hold
# decap and filler, and the requirement's 200 um from every cell to a spare
# group reaches into them. On the repaired layout, flow/checks/spare_distance.py
# found 58 cells beyond 200 um: the top of the channel between the align
# SRAMs (up to 209.6 um from group g29) and the middle of the channel between
# map_ram2 and map_ram3 (up to 202.0 um). A search over moves of one group at
# a time in 5 um steps, on the cells of that layout, left no cell beyond
# 194.6 um with the first three moves below. Legalization spread g25 so that
# one decap cell in the lower channel stayed 201.2 um from g32, and the fourth
# move brings g32 25 um towards that channel.
proc chinook_move_spare_group {group dx_um dy_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match "spare_${group}_*" [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + round($dx_um * $dbu)}] [expr {$y + round($dy_um * $dbu)}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  if {$moved == 0} {
    utl::error FLW 993 "eco_fix_edits: no cell of spare group $group"
  }
  puts "eco_fix_edits: spare group $group, $moved cells moved by ($dx_um, $dy_um) um"
}
chinook_move_spare_group g29 0 20
chinook_move_spare_group g25 0 -25
chinook_move_spare_group g26 5 15
chinook_move_spare_group g32 -25 0

# read the placement again before the rows are filled
# filler_placement reuses the placement that the round's detailed_placement
# read, which holds none of the decap cells that decap.tcl adds by odb
# after it, so the fillers overlap them unless a later placement step reads
# the database again. An antenna repair's diodes did so in every earlier
# round; the round with the spare group moves had no antenna to repair, and
# check_placement failed on the 38 new decap cells. check_placement reads the
# database again (on a copy of the round's input with decap added at a
# 3 um gap, 47,523 overlaps without it and none with it). The proper place is
# eco_repair.tcl, whose change would run the final ECO round again.
rename filler_placement chinook_filler_placement
proc filler_placement {args} {
  check_placement
  chinook_filler_placement {*}$args
}
