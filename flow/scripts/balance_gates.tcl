# Balance of the root clock gates' subtrees

# give the clock output of a gate or of a band buffer
proc gate_output {gate} {
  if {[[$gate getMaster] getName] eq "sg13g2_slgcp_1"} {
    return [$gate findITerm GCLK]
  }
  return [$gate findITerm X]
}

# collect the register clock pins below a gate
# The search passes through the tree's buffers and inverters and stops at
# every other cell, and at the band buffers (clkband_*), which are balanced
# as gates of their own.
proc subtree_clock_pins {gate} {
  set pins {}
  set nets [list [[gate_output $gate] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match clkband_* [$inst getName]]} {
        continue
      }
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* $master]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# mean clock arrival at a set of register clock pins (ns)
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach iterm $pins {
    set pin [get_pins -quiet [[$iterm getInst] getName]/CLK]
    if {$pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e9} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# middle of the range of arrivals at a set of register clock pins (ns)
# The range runs from the first to the last percentile, so that a stray
# register does not set it. Subtrees balanced by this agree at both ends.
proc mid_arrival {pins} {
  set values {}
  foreach iterm $pins {
    set pin [get_pins -quiet [[$iterm getInst] getName]/CLK]
    if {$pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival < 1e9} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  set values [lsort -real $values]
  set last [expr {[llength $values] - 1}]
  return [expr {([lindex $values [expr {int(0.01 * $last)}]] + [lindex $values [expr {int(0.99 * $last)}]]) / 2}]
}

# put buffers between a gate and its subtree
# The delay then stops with the gate, so it costs no power between sheets.
# A band buffer takes its chain ahead of its input instead, so that it still
# drives its own tree.
proc delay_gate {gate count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::balance_buffer]
  set location [$gate getLocation]
  set band [string match clkband_* [$gate getName]]
  for {set index 0} {$index < $count} {incr index} {
    set name clkbal_[incr ::balance_count]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_in]
    $net setSigType CLOCK
    if {$band} {
      set input [$gate findITerm A]
      set feed [$input getNet]
      $input disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm X] connect $net
      $input connect $net
    } else {
      set clock [gate_output $gate]
      set load [$clock getNet]
      $clock disconnect
      $clock connect $net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $load
    }
  }
}

# bring every subtree's middle arrival up to the latest one
# Each gate's subtree is built by itself, so a small region's registers are
# clocked earlier than the lanes'. Buffers go behind the early gates, where
# they delay only that region. The first buffer also takes the root buffer's
# load off the gate, so its own delay is not what a gate gains. Each gate's
# gain per buffer is measured once it has two, and the count is rounded down
# so that no subtree passes the latest.
#
# The root gates are balanced first (which = roots), each by its own
# registers, and the group gates below them after (which = groups), against
# the latest root gate's middle, since a chain behind a root gate moves its
# group gates with it. A group gate later than that is left as it is.
proc balance_gate_subtrees {rounds tolerance {which all}} {
  set block [ord::get_db_block]
  set gates {}
  set references {}
  foreach inst [$block getInsts] {
    set band [string match clkband_* [$inst getName]]
    if {([[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [split_gate $inst]) && !$band} {
      continue
    }
    set group [expr {!$band && ![string match *u_clock_reset.* [$inst getName]]}]
    if {$which eq "all" || ($which eq "roots" && !$group) || ($which eq "groups" && $group)} {
      lappend gates $inst
    }
    if {$which eq "groups" && !$group} {
      lappend references $inst
    }
    # A group gate hung above a band buffer is not moved by the band's chain,
    # so the roots are balanced to it as well.
    if {$which eq "roots"} {
      if {!$group} {
        lappend references $inst
      } else {
        set parent [net_root_gate [[$inst findITerm CLK] getNet]]
        if {$parent ne "NULL" && [[$parent getMaster] getName] eq "sg13g2_slgcp_1" && [split_gate $parent]} {
          lappend references $inst
        }
      }
    }
  }
  # The receiver's group gates are balanced to the receiver's own registers.
  set rx_gates {}
  set rx_root ""
  if {$which eq "groups"} {
    foreach gate $gates {
      set parent [net_root_gate [[$gate findITerm CLK] getNet]]
      if {[is_rx_root $parent]} {
        lappend rx_gates [$gate getName]
        set rx_root $parent
      }
    }
  }
  if {![info exists ::balance_count]} {
    set ::balance_count 0
  }
  set added [dict create]
  set first [dict create]
  set steps [dict create]
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set means [dict create]
    foreach gate $gates {
      set mean [mid_arrival [subtree_clock_pins $gate]]
      if {$mean ne ""} {
        dict set means [$gate getName] $mean
      }
    }
    if {[dict size $means] == 0} {
      puts "balance_gates: no $which gates to balance"
      return
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    if {[llength $references] > 0} {
      set latest -inf
      foreach gate $references {
        set mean [mid_arrival [subtree_clock_pins $gate]]
        if {$mean ne ""} {
          set latest [expr {max($latest, $mean)}]
        }
      }
    }
    set rx_latest ""
    if {$rx_root ne ""} {
      set rx_latest [mid_arrival [subtree_clock_pins $rx_root]]
    }
    puts [format "balance_gates: round %d, %s, subtree middles %.3f to %.3f ns, target %.3f ns, %d buffers so far" \
      $round $which $earliest [tcl::mathfunc::max {*}[dict values $means]] $latest $::balance_count]
    dict for {name mean} $means {
      puts [format "balance_gates:   %-50s %.3f ns" $name $mean]
    }
    if {$round == $rounds} {
      break
    }

    dict for {name mean} $means {
      set count [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
      if {$count == 1} {
        dict set first $name $mean
      } elseif {$count > 1} {
        dict set steps $name [expr {max(0.03, ($mean - [dict get $first $name]) / ($count - 1))}]
      }
      set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : $::balance_step}]
      set deficit [expr {$latest - $mean}]
      if {$name in $rx_gates} {
        set deficit [expr {$rx_latest eq "" ? 0.0 : $rx_latest - $mean}]
      }
      if {$deficit <= $tolerance} {
        continue
      }
      set more [expr {$count == 0 ? 1 : max(1, int($deficit / $step))}]
      if {$count == 1} {
        set more [expr {max(1, min($more, int($deficit / $step) - 1))}]
      }
      delay_gate [$block findInst $name] $more
      dict set added $name [expr {$count + $more}]
      if {$count == 0} {
        dict set first $name ""
      }
    }
  }
  puts "balance_gates: $::balance_count buffers behind the gates"
}
