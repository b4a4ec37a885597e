# Balance of the root gates' subtrees on the extracted tree

source $::env(CHINOOK_ROOT)/flow/scripts/balance_gates.tcl

# median clock arrival at a set of register clock pins (ns)
proc median_arrival {pins} {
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
  return [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
}

# list the balance buffers in front of a gate, the nearest first
proc gate_buffers {gate} {
  set buffers {}
  set net [[$gate findITerm CLK] getNet]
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

# take out the balance buffer nearest a gate
proc undelay_gate {gate} {
  set buffer [lindex [gate_buffers $gate] 0]
  set clock [$gate findITerm CLK]
  set output [$clock getNet]
  set feed [[$buffer findITerm A] getNet]
  $clock disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $clock connect $feed
}

# set the balance buffers again on the routed, extracted tree
# The tree was balanced on placement estimates, and the routed wires move the
# subtrees' medians apart again. With the extraction loaded, each gate gets the
# count of buffers that brings its median to the earliest common arrival: a
# gate whose buffers can all go sets that arrival, and the others follow it.
proc rebalance_gate_subtrees {tolerance} {
  set block [ord::get_db_block]
  set step $::balance_step
  set medians [dict create]
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set median [median_arrival [subtree_clock_pins $inst]]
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
    puts [format "balance_gates: %-50s median %.3f ns, %d buffers, %+d" $name $median $count $change]
    set gate [$block findInst $name]
    if {$change > 0} {
      delay_gate $gate $change
    }
    for {set index 0} {$index < -$change} {incr index} {
      undelay_gate $gate
    }
    incr changed [expr {abs($change)}]
  }
  puts [format "balance_gates: target median %.3f ns, %d buffers added or taken out" $target $changed]
  return $changed
}
