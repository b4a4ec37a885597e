# Balance of the root gates' subtrees on the extracted tree

source $::env(CHINOOK_ROOT)/flow/scripts/balance_gates.tcl
source $::env(CHINOOK_ROOT)/flow/scripts/group_gates.tcl

# list the balance buffers behind a gate, or ahead of a band buffer, the nearest first
proc gate_buffers {gate} {
  set buffers {}
  if {[string match clkband_* [$gate getName]]} {
    set net [[$gate findITerm A] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clkbal_* [[$driver getInst] getName]]} {
        break
      }
      lappend buffers [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    return $buffers
  }
  set net [[gate_output $gate] getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match clkbal_* [[[lindex $loads 0] getInst] getName]]} {
      break
    }
    set buffer [[lindex $loads 0] getInst]
    lappend buffers $buffer
    set net [[$buffer findITerm X] getNet]
  }
  return $buffers
}

# take out the balance buffer nearest a gate
proc undelay_gate {gate} {
  set buffer [lindex [gate_buffers $gate] 0]
  if {[string match clkband_* [$gate getName]]} {
    set input [$gate findITerm A]
    set between [$input getNet]
    set feed [[$buffer findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $between
    $input connect $feed
    return
  }
  set clock [gate_output $gate]
  set input [$clock getNet]
  set output [[$buffer findITerm X] getNet]
  $clock disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $input
  $clock connect $output
}

# set the balance buffers again on the routed, extracted tree
# The tree was balanced on placement estimates, and the routed wires move the
# subtrees apart again. With the extraction loaded, each root gate gets the
# count of buffers that brings the middle of its range of arrivals to the
# earliest common arrival: a gate whose buffers can all go sets that arrival,
# and the others follow it. Each group gate then gets the count that brings
# its middle to the same arrival, once its root gate's change is allowed for.
proc rebalance_gate_subtrees {tolerance} {
  set block [ord::get_db_block]
  set step $::balance_step
  set medians [dict create]
  set counts [dict create]
  set roots {}
  set groups {}
  foreach inst [$block getInsts] {
    if {([[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [split_gate $inst]) && ![string match clkband_* [$inst getName]]} {
      continue
    }
    set median [mid_arrival [subtree_clock_pins $inst]]
    if {$median ne ""} {
      dict set medians [$inst getName] $median
      dict set counts [$inst getName] [llength [gate_buffers $inst]]
      if {[is_group_gate $inst]} {
        lappend groups [$inst getName]
      } else {
        lappend roots [$inst getName]
      }
    }
  }
  set target -inf
  foreach name $roots {
    set target [expr {max($target, [dict get $medians $name] - [dict get $counts $name] * $step)}]
  }
  # A group gate hung above a band buffer sets the target too, since no root
  # gate's chain moves it.
  foreach name $groups {
    set parent [net_root_gate [[[$block findInst $name] findITerm CLK] getNet]]
    if {$parent ne "NULL" && [[$parent getMaster] getName] eq "sg13g2_slgcp_1" && [split_gate $parent]} {
      set target [expr {max($target, [dict get $medians $name] - [dict get $counts $name] * $step)}]
    }
  }
  set ::balance_count 0
  foreach inst [$block getInsts] {
    if {[regexp {^clkbal_([0-9]+)$} [$inst getName] -> index]} {
      set ::balance_count [expr {max($::balance_count, $index)}]
    }
  }

  # choose the root gates' changes, then the group gates'
  set changes [dict create]
  foreach name $roots {
    set count [dict get $counts $name]
    set offset [expr {$target - [dict get $medians $name]}]
    set change [expr {abs($offset) > $tolerance ? int(round($offset / $step)) : 0}]
    dict set changes $name [expr {max($change, -$count)}]
  }
  foreach name $groups {
    set root [net_root_gate [[[$block findInst $name] findITerm CLK] getNet]]
    set moved 0
    if {$root ne "NULL" && [dict exists $changes [$root getName]]} {
      set moved [expr {[dict get $changes [$root getName]] * $step}]
    }
    set count [dict get $counts $name]
    set group_target $target
    # The receiver's group gates follow the receiver's own registers.
    if {[is_rx_root $root]} {
      set group_target [mid_arrival [subtree_clock_pins $root]]
    }
    set offset [expr {$group_target - [dict get $medians $name] - $moved}]
    set change [expr {abs($offset) > $tolerance ? int(round($offset / $step)) : 0}]
    dict set changes $name [expr {max($change, -$count)}]
  }

  # apply them
  set changed 0
  dict for {name change} $changes {
    puts [format "balance_gates: %-50s middle %.3f ns, %d buffers, %+d" $name \
      [dict get $medians $name] [dict get $counts $name] $change]
    set gate [$block findInst $name]
    if {$change > 0} {
      delay_gate $gate $change
    }
    for {set index 0} {$index < -$change} {incr index} {
      undelay_gate $gate
    }
    incr changed [expr {abs($change)}]
  }
  puts [format "balance_gates: target middle %.3f ns, %d buffers added or taken out" $target $changed]
  return $changed
}
