# Group clock gates below the root gates

# tell a group gate from a root gate
# The root gates are the ten in clock_reset; every other sg13g2_slgcp_1 gates
# a register group and hangs on its root gate's tree.
proc is_group_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" &&
                ![string match *u_clock_reset.* [$inst getName]]}]
}

proc group_gate_list {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_group_gate $inst]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc root_gate_list {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![is_group_gate $inst]} {
      lappend gates $inst
    }
  }
  return $gates
}

# tell whether a gate drives a band split
proc split_gate {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clksplit_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# list what the balance treats as roots: root gates and band buffers
# A gate split by band is represented by its band buffers.
proc balance_roots {} {
  set roots {}
  foreach gate [root_gate_list] {
    if {![split_gate $gate]} {
      lappend roots $gate
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkband_* [$inst getName]] || [string match *u_rx_clk_mux.u_cell [$inst getName]]} {
      lappend roots $inst
    }
  }
  return $roots
}

# lift the marks that kept the gates' output buffers through synthesis
proc release_group_nets {} {
  set count 0
  foreach gate [group_gate_list] {
    set net [[$gate findITerm GCLK] getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      incr count
    }
  }
  puts "group_gates: dont_touch lifted on $count gate output nets"
}

# find the root gate or band buffer above a clock net, through the tree's buffers
proc net_root_gate {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1" || [string match clkband_* [$inst getName]] ||
        [string match *u_rx_clk_mux.u_cell [$inst getName]]} {
      return $inst
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# tell whether a root is the receiver's clock mux
proc is_rx_root {inst} {
  return [expr {$inst ne "NULL" && [string match *u_rx_clk_mux.u_cell [$inst getName]]}]
}

# list the nets above a band buffer that a buffer drives, up to its root gate
# The root gate's own output is left out: it drives its split buffer alone,
# since the gate cannot drive more within the clock slew limit.
proc upstream_nets {parent} {
  set nets {}
  if {![string match clkband_* [$parent getName]]} {
    return $nets
  }
  set net [[$parent findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    if {![string match clkbal_* [[$driver getInst] getName]]} {
      lappend nets $net
    }
    set net [$input getNet]
  }
  return $nets
}

# list the nets of a root gate's tree, down to its leaves
proc gate_tree_nets {gate} {
  set found {}
  set nets [list [[gate_output $gate] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] &&
          ![string match clkband_* [$inst getName]] && ![string match *u_drive [$inst getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# give the vertical extents of the SRAM rows that span the core, bottom first
# A row of one SRAM (the residual bank's) leaves the core's west half open,
# so the logic on both sides of it counts as one band.
proc sram_rows {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict incr counts [list [$box yMin] [$box yMax]]
    }
  }
  set rows {}
  dict for {row count} $counts {
    if {$count >= 2} {
      lappend rows $row
    }
  }
  return [lsort -integer -index 0 $rows]
}

# number the band that a point lies in, counting SRAM rows below it
proc band_of {y} {
  set band 0
  foreach row $::group_sram_rows {
    if {$y >= [lindex $row 1]} {
      incr band
    }
  }
  return $band
}

proc pin_arrival {inst term} {
  set pin [get_pins -quiet [$inst getName]/$term]
  if {$pin eq ""} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e9} {
    return ""
  }
  return $arrival
}

# describe a net as a candidate feed: net, arrival, driver place, loads
proc feed_candidate {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set arrival [pin_arrival $inst [[$driver getMTerm] getName]]
  if {$arrival eq ""} {
    return ""
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  lassign [leaf_centre $inst] x y
  return [list $net $arrival $x $y $loads]
}

# hang each group gate on a net early enough for its subtree
# On the built tree a group gate's clock pin is one more sink of its root's
# leaves, so its registers come a gate, a buffer and a leaf level later than
# the root's own. Each gate moves to the net of its band buffer's or root
# gate's tree, in its own band, whose arrival is nearest to that tree's middle
# register arrival less the gate's own insertion and the margin (ns), and at
# most group_late_allowed later. Nets within reach (um) are tried first, then
# within three times as far. Where the tree has no such net, as the small
# trees of the map, payload and residual regions, a net of the trunk above
# the band buffer serves, early enough for the latest tree; the gate's own
# chain then makes up the rest. A net keeps within the fanout limit of 8.
set ::group_late_allowed 0.15
proc lift_group_gates {margin reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach * $dbu}]
  set ::group_sram_rows [sram_rows]
  estimate_parasitics -placement

  # measure the roots' trees and the trunks above them
  set root_middle [dict create]
  set root_nets [dict create]
  set latest -inf
  foreach root [balance_roots] {
    set middle [mid_arrival [subtree_clock_pins $root]]
    if {$middle eq ""} {
      continue
    }
    dict set root_middle [$root getName] $middle
    if {![is_rx_root $root]} {
      set latest [expr {max($latest, $middle)}]
    }
    set candidates {}
    foreach net [gate_tree_nets $root] {
      # A gate drives its one buffer alone (its output is too weak for more).
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        continue
      }
      set item [feed_candidate $net]
      if {$item ne ""} {
        lappend candidates [list {*}$item own]
      }
    }
    foreach net [upstream_nets $root] {
      set item [feed_candidate $net]
      if {$item ne ""} {
        lappend candidates [list {*}$item above]
      }
    }
    dict set root_nets [$root getName] $candidates
  }

  # choose each gate's net
  set moves {}
  set late 0
  set loads [dict create]
  foreach gate [group_gate_list] {
    set clock [$gate findITerm CLK]
    set root [net_root_gate [$clock getNet]]
    if {$root eq "NULL" || ![dict exists $root_middle [$root getName]]} {
      puts "group_gates: [$gate getName] has no root gate above it, left"
      continue
    }
    set gate_arrival [pin_arrival $gate CLK]
    set middle [mid_arrival [subtree_clock_pins $gate]]
    if {$gate_arrival eq "" || $middle eq ""} {
      continue
    }
    set insertion [expr {$middle - $gate_arrival}]
    set wanted_own [expr {[dict get $root_middle [$root getName]] - $insertion - $margin}]
    set wanted_above [expr {$latest - $insertion - $margin}]
    lassign [leaf_centre $gate] gx gy
    set band [band_of $gy]
    set best ""
    foreach limit [list $reach [expr {3 * $reach}]] {
      set best_cost inf
      foreach item [dict get $root_nets [$root getName]] {
        lassign $item net arrival x y count kind
        set wanted [expr {$kind eq "own" ? $wanted_own : $wanted_above}]
        # A trunk serves only where the tree itself has no net early enough.
        set cost_extra [expr {$kind eq "own" ? 0.0 : 1.0}]
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        set allowed [expr {$kind eq "own" ? $::group_late_allowed : 0.0}]
        if {$arrival > $wanted + $allowed || $distance > $limit || [band_of $y] != $band} {
          continue
        }
        set used [expr {[dict exists $loads [$net getId]] ? [dict get $loads [$net getId]] : $count}]
        if {$used >= 8} {
          continue
        }
        # Wire on the way counts as about 0.2 ns a millimetre.
        set cost [expr {abs($wanted - $arrival) + 0.2 * $distance / $dbu / 1000.0 + $cost_extra}]
        if {$cost < $best_cost} {
          set best [list {*}$item $wanted]
          set best_cost $cost
        }
      }
      if {$best ne ""} {
        break
      }
    }

    # take the earliest net in the band where none is early enough
    if {$best eq ""} {
      set earliest inf
      foreach item [dict get $root_nets [$root getName]] {
        lassign $item net arrival x y count kind
        set used [expr {[dict exists $loads [$net getId]] ? [dict get $loads [$net getId]] : $count}]
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$kind eq "own" && [band_of $y] == $band && $used < 8 && $distance <= 3 * $reach && $arrival < $earliest} {
          set best [list {*}$item $wanted_own]
          set earliest $arrival
        }
      }
      if {$best eq ""} {
        puts [format "group_gates: %s wants %.3f ns, no net of %s in band %d" \
          [$gate getName] $wanted_own [$root getName] $band]
        continue
      }
      incr late
    }
    set net [lindex $best 0]
    if {$net eq [$clock getNet]} {
      continue
    }
    set used [expr {[dict exists $loads [$net getId]] ? [dict get $loads [$net getId]] : [lindex $best 4]}]
    dict set loads [$net getId] [expr {$used + 1}]
    lappend moves [list $clock $net [lindex $best 6] [lindex $best 1] $insertion [lindex $best 5]]
  }

  foreach move $moves {
    lassign $move clock net wanted arrival insertion kind
    $clock disconnect
    $clock connect $net
    puts [format "group_gates: %-60s insertion %.3f ns, wants %.3f ns, on %s (%s) at %.3f ns" \
      [[$clock getInst] getName] $insertion $wanted [$net getName] $kind $arrival]
  }
  puts "group_gates: [llength $moves] of [llength [group_gate_list]] group gates moved up their root's tree,\
    $late of them later than wanted"
}

# take out clock cells that drive nothing
# Moving registers and group gates up the tree can leave a leaf with no load,
# and timing repair has cloned a root gate whose copy kept none. Such a
# buffer or gate still switches on every edge. Removal repeats, since the net
# above an emptied leaf may empty in turn.
proc remove_idle_clock_cells {} {
  set block [ord::get_db_block]
  set removed {}
  while {1} {
    set idle {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] && $master ne "sg13g2_slgcp_1"} {
        continue
      }
      set input [$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
      set input_net [$input getNet]
      if {$input_net eq "NULL" || [$input_net getSigType] ne "CLOCK"} {
        continue
      }
      set output [$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]]
      set net [$output getNet]
      set loads 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        incr loads [llength [$net getBTerms]]
      }
      if {$loads == 0} {
        lappend idle $inst
      }
    }
    if {[llength $idle] == 0} {
      break
    }
    foreach inst $idle {
      set master [[$inst getMaster] getName]
      set output [$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]]
      set net [$output getNet]
      lappend removed "[$inst getName] ($master)"
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
  foreach name $removed {
    puts "group_gates: removed idle clock cell $name"
  }
  puts "group_gates: [llength $removed] idle clock cells removed"
  return [llength $removed]
}

# cut a list of {x y iterm} loads into the given number of compact runs
# Each cut halves the runs across the longer side of the loads' box, so that a
# run's loads lie together. A cut by rows alone gave one buffer of the third
# layout of release 1.2 two leaf groups 380 um apart, whose registers were the
# latest of the tree.
proc compact_runs {loads runs} {
  if {$runs <= 1 || [llength $loads] <= 1} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach item $loads {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $loads]
  set first_runs [expr {$runs / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $first_runs / $runs))}]
  return [concat [compact_runs [lrange $sorted 0 [expr {$cut - 1}]] $first_runs] \
    [compact_runs [lrange $sorted $cut end] [expr {$runs - $first_runs}]]]
}

# split clock nets that drive more than the fanout limit
# The tree builder gave one small tree (the fire band's, 143 flops) a root
# buffer that drives its 32 leaves directly, and far registers moved onto a
# gate's own buffer can take it past 8 loads. The loads of such a net are cut
# by place into compact runs that sg13g2_buf_4 buffers drive from the net,
# few enough that the net itself keeps within the limit.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [leaf_centre [$iterm getInst]] x y
        lappend loads [list $x $y $iterm]
      }
    }
    set count [llength $loads]
    if {$count <= $limit} {
      continue
    }
    set runs [expr {min($limit, int(ceil(double($count) / $limit)))}]
    foreach members [compact_runs $loads $runs] {
      if {[llength $members] == 0} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach item $members {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      set name clkfan_[next_cell_number ::fanout_split_count clkfan]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_out]
      $output setSigType CLOCK
      foreach item $members {
        [lindex $item 2] disconnect
        [lindex $item 2] connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
    }
    puts "group_gates: [$net getName] drove $count loads, now $runs buffers"
    incr split
  }
  puts "group_gates: $split clock nets split to the fanout limit of $limit"
  return $split
}
