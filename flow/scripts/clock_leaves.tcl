# Clock leaves below the root gates

# tell a register or latch clock pin from other loads
proc leaf_sink {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  return [expr {($pin eq "CLK" && [string match sg13g2_*df* $master]) ||
                ($pin eq "GATE_N" && [string match sg13g2_dl* $master])}]
}

proc leaf_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# give the next number of a clock cell series
# Each session starts with its counters unset, while the database holds the
# cells and output nets that earlier stages and rounds numbered, and
# dbInst_create returns NULL for a name in use. An unset counter therefore
# starts from the highest number among the names of its prefixes.
proc next_cell_number {counter prefixes} {
  upvar #0 $counter count
  if {![info exists count]} {
    set count 0
    set block [ord::get_db_block]
    foreach object [concat [$block getInsts] [$block getNets]] {
      if {[regexp {^([a-z]+)_([0-9]+)(_out)?$} [$object getName] -> prefix number] && $prefix in $prefixes} {
        set count [expr {max($count, $number)}]
      }
    }
  }
  return [incr count]
}

# list the gates and band buffers, and the receiver's clock mux where asked
# A root gate that was split by band (band_split.tcl) is left out, and its
# band buffers stand in for it, so that leaves stay within their band.
proc clock_roots {with_rx} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {([[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![split_gate $inst]) ||
        [string match clkband_* [$inst getName]] ||
        ($with_rx && [string match *u_rx_clk_mux.u_cell [$inst getName]])} {
      lappend roots $inst
    }
  }
  return $roots
}

# give the net that a root drives its tree from
# A group gate's tree hangs below its u_drive buffer, and the gate itself
# drives nothing else.
proc root_net {root} {
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$root getMaster] getName] eq "sg13g2_slgcp_1"} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [string match *u_drive [[$load getInst] getName]]} {
            return [[[$load getInst] findITerm X] getNet]
          }
        }
      }
      return $net
    }
  }
  return NULL
}

# list the leaf buffers below each root gate
# A leaf drives register clock pins and nothing else. The result maps each
# leaf instance to its gate's name.
proc gate_leaves {{with_rx 0}} {
  set leaves [dict create]
  foreach gate [clock_roots $with_rx] {
    set nets [list [root_net $gate]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} {
        continue
      }
      set sinks 0
      set others 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm X] getNet]
          incr others
        } elseif {[leaf_sink $iterm]} {
          incr sinks
        } else {
          incr others
        }
      }
      set driver [$net getFirstOutput]
      if {$sinks > 0 && $others == 0 && $driver ne "NULL" &&
          [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        dict set leaves [$driver getInst] [$gate getName]
      }
    }
  }
  return $leaves
}

proc leaf_sinks {leaf} {
  set sinks {}
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [leaf_sink $iterm]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# give far registers a nearer leaf of their own gate
# The tree builder clusters sinks only on nets of a few hundred or more, so on
# the small gated nets a leaf can reach registers over a millimetre away,
# beside their pads. Such a register moves to the nearest leaf of the same
# gate that is within reach and has a free load. Registers with no such leaf
# are gathered into groups, and each group gets a new leaf at its centre, fed
# through repeaters, since the net above its old leaf has too slow an edge for
# a wire of that length.
proc gather_far_sinks {reach group} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach * $dbu}]
  set group [expr {$group * $dbu}]
  set master [[ord::get_db] findMaster $::leaf_buffer]
  set leaves [gate_leaves 1]
  # A leaf's load counts every pin on its net, buffers included.
  set loads [dict create]
  dict for {leaf gate} $leaves {
    set count 0
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr count
      }
    }
    dict set loads $leaf $count
  }
  set moved 0
  set added 0
  dict for {leaf gate} $leaves {
    lassign [leaf_centre $leaf] lx ly
    set far {}
    foreach iterm [leaf_sinks $leaf] {
      lassign [leaf_centre [$iterm getInst]] x y
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$distance > $reach} {
        lappend far [list $x $y $iterm $distance]
      }
    }
    set left {}
    foreach item $far {
      lassign $item x y iterm
      set best ""
      set best_distance $reach
      dict for {other other_gate} $leaves {
        if {$other_gate ne $gate || $other eq $leaf || [dict get $loads $other] >= 8} {
          continue
        }
        lassign [leaf_centre $other] ox oy
        set distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$distance <= $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        lappend left $item
        continue
      }
      $iterm disconnect
      $iterm connect [[$best findITerm X] getNet]
      dict incr loads $best
      dict incr loads $leaf -1
      incr moved
    }

    # gather the rest around the farthest one left
    set root [root_net [[ord::get_db_block] findInst $gate]]
    set left [lsort -integer -decreasing -index 3 $left]
    while {[llength $left] > 0} {
      lassign [lindex $left 0] fx fy
      set members {}
      set rest {}
      foreach item $left {
        lassign $item x y
        if {abs($x - $fx) + abs($y - $fy) <= $group && [llength $members] < 8} {
          lappend members $item
        } else {
          lappend rest $item
        }
      }
      set left $rest
      set sum_x 0
      set sum_y 0
      foreach item $members {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      set output [feed_far_leaf $leaf $root [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
      foreach item $members {
        [lindex $item 2] disconnect
        [lindex $item 2] connect $output
      }
      dict incr loads $leaf [expr {-[llength $members]}]
      incr added
    }
  }
  puts "clock_leaves: $moved far registers moved to a nearer leaf, $added new leaves"
}

# feed a new leaf through repeaters from a net above its old leaf
# Each repeater stands in for a level of the tree, so the feed is the lowest
# net above the old leaf that is at least as many levels up as the wire needs
# repeaters, and has room for one more load. The gate's output serves where
# none has. Repeaters stand every leaf_repeat_um on the way, horizontal run
# first. The new leaf's output net is returned.
proc feed_far_leaf {leaf root x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {$::leaf_repeat_um * $dbu}]
  set feed $root
  set net [[$leaf findITerm A] getNet]
  set levels 1
  # A band buffer can be its own band's only leaf; the feed then stays on its
  # output, within its band.
  if {[[$leaf findITerm X] getNet] eq $root} {
    set net NULL
  }
  while {$net ne "NULL" && $net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    lassign [leaf_centre [$driver getInst]] dx dy
    set repeaters [expr {int((abs($x - $dx) + abs($y - $dy)) / $step)}]
    if {$repeaters <= $levels - 1 && [llength [$net getITerms]] <= 8} {
      set feed $net
      break
    }
    # The climb can reach a gate, which has no A pin.
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
    incr levels
  }
  set driver [$feed getFirstOutput]
  lassign [leaf_centre [$driver getInst]] gx gy
  set count [expr {int((abs($x - $gx) + abs($y - $gy)) / $step)}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$index * $step}]
    set run [expr {abs($x - $gx)}]
    if {$along <= $run} {
      set px [expr {$gx + ($x > $gx ? $along : -$along)}]
      set py $gy
    } else {
      set px $x
      set py [expr {$gy + ($y > $gy ? $along - $run : $run - $along)}]
    }
    set name clkrep_[next_cell_number ::leaf_repeat_count clkrep]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::leaf_repeat_buffer] $name]
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    set feed $net
  }
  set name clkleaf_[next_cell_number ::leaf_count {clkleaf clkram}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::leaf_buffer] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $output
  return $output
}

# give the registers on a branch net a leaf of their own
# The tree builder hangs a few registers on nets that also drive the next
# level, so they are clocked a level early. Each group of up to eight within
# the group distance (um) gets a leaf at its centre, fed through repeaters
# where it lies beyond reach of the branch's driver.
proc lift_branch_sinks {reach group} {
  set block [ord::get_db_block]
  set ::leaf_reach_dbu [expr {$reach * [$block getDbUnitsPerMicron]}]
  set ::leaf_group_dbu [expr {$group * [$block getDbUnitsPerMicron]}]
  set master [[ord::get_db] findMaster $::leaf_buffer]
  set lifted 0
  set added 0
  foreach gate [clock_roots 1] {
    set nets [list [root_net $gate]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} {
        continue
      }
      set sinks {}
      set buffers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm X] getNet]
          incr buffers
        } elseif {[leaf_sink $iterm]} {
          lappend sinks $iterm
        }
      }
      if {$buffers == 0 || [llength $sinks] == 0} {
        continue
      }
      set items {}
      foreach iterm $sinks {
        lappend items [list {*}[leaf_centre [$iterm getInst]] $iterm]
      }
      while {[llength $items] > 0} {
        lassign [lindex $items 0] fx fy
        set members {}
        set rest {}
        foreach item $items {
          lassign $item x y iterm
          if {abs($x - $fx) + abs($y - $fy) <= $::leaf_group_dbu && [llength $members] < 8} {
            lappend members $iterm
          } else {
            lappend rest $item
          }
        }
        set items $rest
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
          lassign [leaf_centre [$iterm getInst]] x y
          incr sum_x $x
          incr sum_y $y
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        set driver [[$net getFirstOutput] getInst]
        lassign [leaf_centre $driver] dx dy
        if {abs($x - $dx) + abs($y - $dy) > $::leaf_reach_dbu} {
          set output [feed_far_leaf $driver [root_net $gate] $x $y]
        } else {
          set name clkleaf_[next_cell_number ::leaf_count {clkleaf clkram}]
          set buffer [odb::dbInst_create $block $master $name]
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          set output [odb::dbNet_create $block ${name}_out]
          $output setSigType CLOCK
          [$buffer findITerm A] connect $net
          [$buffer findITerm X] connect $output
        }
        foreach iterm $members {
          $iterm disconnect
          $iterm connect $output
        }
        incr lifted [llength $members]
        incr added
      }
    }
  }
  puts "clock_leaves: $lifted registers on branch nets given $added leaves"
}

# mean late arrival at a leaf's register clock pins (ns)
proc leaf_mean {leaf} {
  set sum 0.0
  set count 0
  foreach iterm [leaf_sinks $leaf] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival < 1e9} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# put a buffer between a leaf and the net above it
proc delay_leaf {leaf} {
  set block [ord::get_db_block]
  set name clkpad_[next_cell_number ::leaf_pad_count clkpad]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::leaf_pad_buffer] $name]
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  set input [$leaf findITerm A]
  set feed [$input getNet]
  $input disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $input connect $net
}

# bring each gate's early leaves up to the others
# A gate's target is the given quantile of its leaves' mean arrivals in the
# first round, and it stays fixed, so that only the early tail is padded.
# Leaves later than the target are left as they are; the gates are balanced
# against each other afterwards. A leaf's count is set from the delay that
# one buffer measured on it in the round before, or from the default step.
proc balance_leaves {rounds quantile tolerance} {
  set leaves [gate_leaves]
  set added [dict create]
  set steps [dict create]
  set before [dict create]
  set targets [dict create]
  set padded 0
  for {set round 0} {$round <= $rounds} {incr round} {
    leaf_refresh
    set means [dict create]
    set by_gate [dict create]
    dict for {leaf gate} $leaves {
      set mean [leaf_mean $leaf]
      if {$mean ne ""} {
        dict set means $leaf $mean
        dict lappend by_gate $gate $mean
      }
    }
    if {$round == 0} {
      dict for {gate values} $by_gate {
        set sorted [lsort -real $values]
        dict set targets $gate [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
      }

      # bring a tree's leaves up to the latest group gate hung on it
      # A group gate hung late on a tree, within what the lift allows, comes
      # after the tree's own leaves, and a chain cannot make it earlier. The
      # raise is capped, so that one stray gate does not pad a whole tree.
      set quantiles $targets
      foreach group [group_gate_list] {
        set parent [net_root_gate [[$group findITerm CLK] getNet]]
        if {$parent eq "NULL" || ![dict exists $targets [$parent getName]]} {
          continue
        }
        set middle [mid_arrival [subtree_clock_pins $group]]
        set cap [expr {[dict get $quantiles [$parent getName]] + $::leaf_group_raise}]
        if {$middle ne "" && $middle > [dict get $targets [$parent getName]]} {
          dict set targets [$parent getName] [expr {min($middle, $cap)}]
        }
      }
      dict for {gate target} $targets {
        puts [format "clock_leaves: %-50s leaf target %.3f ns" $gate $target]
      }

      # take pads off the late leaves where asked
      # A pad sized on an earlier stage's parasitics can leave its leaf after
      # the tree's others once the wires are extracted, and a late leaf sets
      # the register clock spread. Where ::leaf_unpad_tolerance is set, a
      # leaf later than its tree's target by more than that loses as many of
      # the pads right ahead of it as the step puts in its lateness.
      if {[info exists ::leaf_unpad_tolerance]} {
        set unpadded [unpad_late_leaves $means $leaves $targets]
        if {$unpadded > 0} {
          leaf_refresh
          dict for {leaf gate} $leaves {
            set mean [leaf_mean $leaf]
            if {$mean ne ""} {
              dict set means $leaf $mean
            }
          }
        }
      }
    }
    set early 0
    dict for {leaf mean} $means {
      if {[dict get $targets [dict get $leaves $leaf]] - $mean > $tolerance} {
        incr early
      }
    }
    set sorted [lsort -real [dict values $means]]
    puts [format "clock_leaves: round %d, %d leaves %.3f to %.3f ns, %d early, %d buffers so far" \
      $round [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $early $padded]
    if {$round == $rounds || $early == 0} {
      break
    }
    dict for {leaf mean} $means {
      if {[dict exists $before $leaf] && [dict get $added $leaf] > 0} {
        set gained [expr {$mean - [dict get $before $leaf]}]
        dict set steps $leaf [expr {max(0.03, $gained / [dict get $added $leaf])}]
      }
      dict set before $leaf $mean
      dict set added $leaf 0
      set step [expr {[dict exists $steps $leaf] ? [dict get $steps $leaf] : $::leaf_pad_step}]
      set deficit [expr {[dict get $targets [dict get $leaves $leaf]] - $mean}]
      if {$deficit <= $tolerance} {
        continue
      }
      set count [expr {max(1, int(round($deficit / $step)))}]
      for {set index 0} {$index < $count} {incr index} {
        delay_leaf $leaf
      }
      dict set added $leaf $count
      incr padded $count
    }
  }
  return $padded
}

proc leaf_refresh {} {
  estimate_parasitics -placement
}

# list the pads (clkpad_*) in a chain right ahead of a leaf, nearest first
proc leaf_pads {leaf} {
  set pads {}
  set net [[$leaf findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkpad_* [[$driver getInst] getName]]} {
      break
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      break
    }
    set pad [$driver getInst]
    lappend pads $pad
    set net [[$pad findITerm A] getNet]
  }
  return $pads
}

proc unpad_late_leaves {means leaves targets} {
  set removed 0
  dict for {leaf mean} $means {
    set late [expr {$mean - [dict get $targets [dict get $leaves $leaf]]}]
    if {$late <= $::leaf_unpad_tolerance} {
      continue
    }
    set pads [leaf_pads $leaf]
    set count [expr {min([llength $pads], int(round($late / $::leaf_pad_step)))}]
    if {$count == 0} {
      continue
    }
    set input [$leaf findITerm A]
    set feed [[[lindex $pads [expr {$count - 1}]] findITerm A] getNet]
    $input disconnect
    $input connect $feed
    foreach pad [lrange $pads 0 [expr {$count - 1}]] {
      set output [[$pad findITerm X] getNet]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
    }
    puts [format "clock_leaves: %s %.3f ns after its target, %d of %d pads taken off" [$leaf getName] $late \
      $count [llength $pads]]
    incr removed $count
  }
  puts "clock_leaves: $removed pads taken off late leaves"
  return $removed
}

# give each SRAM a clock driver of its own and keep it a set time early
# The tree builder drives the clock pins of two SRAMs from one leaf buffer,
# up to a millimetre apart, and gave them 0.34 ns of slew. Each SRAM gets a
# driver of the given master beside its clock pin, fed from that net. The
# SRAMs are clocked early on purpose, for their read path, but not by more
# than the early argument (ns) before the median leaf arrival, and pads
# ahead of the new drivers set that.
proc balance_macro_clocks {master early tolerance} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pins {}
    set feed NULL
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend pins $iterm
        set feed $net
      }
    }
    if {$feed eq "NULL"} {
      continue
    }
    set name clkram_[next_cell_number ::leaf_count {clkleaf clkram}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set box [[lindex $pins 0] getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] < [[$inst getBBox] yMin] + 1000 ? [$box yMin] - 5000 : [$box yMax] + 5000}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $output
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $output
    }
    dict set drivers $buffer [get_pins [$inst getName]/[[[lindex $pins 0] getMTerm] getName]]
  }
  leaf_refresh
  set means {}
  dict for {leaf gate} [gate_leaves] {
    set mean [leaf_mean $leaf]
    if {$mean ne ""} {
      lappend means $mean
    }
  }
  set means [lsort -real $means]
  set target [expr {[lindex $means [expr {[llength $means] / 2}]] - $early}]
  # feed a late SRAM's driver from a net higher up its tree
  # Three SRAMs hung on leaves that came 0.8 to 1.0 ns after the target in
  # the release 1.2 candidate, where padding cannot help, and their data and
  # address inputs then took some 300 of its hold cells against registers
  # clocked no later. A late driver is fed instead from the first net above
  # its leaf, below its root gate's or band buffer's output, whose arrival
  # plus the driver's own delay reaches the target, or from the earliest
  # such net; a net that would pass the fanout limit is passed over. The
  # driver moves beside that net's driver, and drives the SRAM's pin from
  # there.
  set lifted 0
  dict for {driver pin} $drivers {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival - $target <= $tolerance} {
      continue
    }
    set input [$driver findITerm A]
    set own [expr {$arrival - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
    set net [$input getNet]
    set chosen NULL
    for {set step 0} {$step < 40} {incr step} {
      set above [$net getFirstOutput]
      if {$above eq "NULL"} {
        break
      }
      set above_inst [$above getInst]
      set above_name [$above_inst getName]
      if {![string match sg13g2_buf_* [[$above_inst getMaster] getName]] ||
          [regexp {^clk(band|split|cross)_} $above_name]} {
        break
      }
      set net [[$above_inst findITerm A] getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} {
        break
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads >= 8} {
        continue
      }
      set chosen $net
      if {[get_property [get_pins $above_name/A] arrival_max_rise] + $own <= $target} {
        break
      }
    }
    if {$chosen eq "NULL"} {
      puts [format "clock_leaves: SRAM clock %s at %.3f ns finds no earlier net" [get_full_name $pin] $arrival]
      continue
    }
    $input disconnect
    $input connect $chosen
    $driver setLocation {*}[[[$chosen getFirstOutput] getInst] getLocation]
    $driver setPlacementStatus PLACED
    puts [format "clock_leaves: SRAM clock %s at %.3f ns fed from %s" [get_full_name $pin] $arrival [$chosen getName]]
    incr lifted
  }
  if {$lifted > 0} {
    leaf_refresh
  }

  set added 0
  dict for {driver pin} $drivers {
    set arrival [get_property $pin arrival_max_rise]
    set count [expr {$target - $arrival > $tolerance ? int(round(($target - $arrival) / $::leaf_pad_step)) : 0}]
    puts [format "clock_leaves: SRAM clock %s at %.3f ns, target %.3f ns, %d buffers" [get_full_name $pin] $arrival $target $count]
    for {set index 0} {$index < $count} {incr index} {
      delay_leaf $driver
    }
    incr added $count
  }
  puts "clock_leaves: [dict size $drivers] SRAM clock drivers, $added buffers ahead of them"
}
