# Balance of the root clock gates' subtrees

# collect the register clock pins below a gate
# The search passes through the tree's buffers and inverters and stops at
# every other cell.
proc subtree_clock_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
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
proc delay_gate {gate count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::balance_buffer]
  set clock [$gate findITerm GCLK]
  set location [$gate getLocation]
  for {set index 0} {$index < $count} {incr index} {
    set name clkbal_[incr ::balance_count]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_in]
    $net setSigType CLOCK
    set load [$clock getNet]
    $clock disconnect
    $clock connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $load
  }
}

# bring every subtree's middle arrival up to the latest one
# Each gate's subtree is built by itself, so a small region's registers are
# clocked earlier than the lanes'. Buffers go behind the early gates, where
# they delay only that region. The first buffer also takes the root buffer's
# load off the gate, so its own delay is not what a gate gains. Each gate's
# gain per buffer is measured once it has two, and the count is rounded down
# so that no subtree passes the latest.
proc balance_gate_subtrees {rounds tolerance} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gates $inst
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
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    puts [format "balance_gates: round %d, subtree middles %.3f to %.3f ns, %d buffers so far" \
      $round $earliest $latest $::balance_count]
    dict for {name mean} $means {
      puts [format "balance_gates:   %-50s %.3f ns" $name $mean]
    }
    if {$round == $rounds || $latest - $earliest <= $tolerance} {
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
