# Balance of the root gates' subtrees on the extracted tree

source $::env(CHINOOK_ROOT)/flow/scripts/balance_gates.tcl

# list the balance buffers behind a gate, the nearest first
proc gate_buffers {gate} {
  set buffers {}
  set net [[$gate findITerm GCLK] getNet]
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
  set clock [$gate findITerm GCLK]
  set input [$clock getNet]
  set output [[$buffer findITerm X] getNet]
  $clock disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $input
  $clock connect $output
}

# set the balance buffers again on the routed, extracted tree
# The tree was balanced on placement estimates, and the routed wires move the
# subtrees apart again. With the extraction loaded, each gate gets the count
# of buffers that brings the middle of its range of arrivals to the earliest
# common arrival: a gate whose buffers can all go sets that arrival, and the
# others follow it.
proc rebalance_gate_subtrees {tolerance} {
  set block [ord::get_db_block]
  set step $::balance_step
  set medians [dict create]
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set median [mid_arrival [subtree_clock_pins $inst]]
    if {$median ne ""} {
      dict set medians [$inst getName] $median
      dict set counts [$inst getName] [llength [gate_buffers $inst]]
    }
  }
  set target -inf
  dict for {name median} $medians {
    set target [expr {max($target, $median - [dict get $counts $name] * $step)}]
  }
  set ::balance_count 0
  foreach inst [$block getInsts] {
    if {[regexp {^clkbal_([0-9]+)$} [$inst getName] -> index]} {
      set ::balance_count [expr {max($::balance_count, $index)}]
    }
  }
  set changed 0
  dict for {name median} $medians {
    set count [dict get $counts $name]
    set offset [expr {$target - $median}]
    set change [expr {abs($offset) > $tolerance ? int(round($offset / $step)) : 0}]
    set change [expr {max($change, -$count)}]
    puts [format "balance_gates: %-50s middle %.3f ns, %d buffers, %+d" $name $median $count $change]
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
