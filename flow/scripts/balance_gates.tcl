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

# put buffers in front of a gate's clock pin
proc delay_gate {gate count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::balance_buffer]
  set clock [$gate findITerm CLK]
  set location [$gate getLocation]
  for {set index 0} {$index < $count} {incr index} {
    set name clkbal_[incr ::balance_count]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    set feed [$clock getNet]
    $clock disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $clock connect $net
  }
}

# bring every subtree's mean arrival up to the latest one
# Each gate's subtree is built by itself, so a small region's registers are
# clocked earlier than the lanes'. Buffers go in front of the early gates,
# where they delay only that region. The delay of one buffer is measured in
# the first round and the count set again in later rounds.
proc balance_gate_subtrees {rounds tolerance} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gates $inst
    }
  }
  set ::balance_count 0
  set step 0.1
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set means [dict create]
    foreach gate $gates {
      set mean [mean_arrival [subtree_clock_pins $gate]]
      if {$mean ne ""} {
        dict set means [$gate getName] $mean
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    puts [format "balance_gates: round %d, subtree means %.3f to %.3f ns, %d buffers so far" \
      $round $earliest $latest $::balance_count]
    dict for {name mean} $means {
      puts [format "balance_gates:   %-50s %.3f ns" $name $mean]
    }
    if {$round == $rounds || $latest - $earliest <= $tolerance} {
      break
    }

    # measure one buffer's delay on the first early gate
    set added 0
    dict for {name mean} $means {
      set deficit [expr {$latest - $mean}]
      if {$deficit <= $tolerance} {
        continue
      }
      set count [expr {max(1, int(round($deficit / $step)))}]
      if {$round == 0} {
        set count 1
      }
      delay_gate [$block findInst $name] $count
      incr added $count
    }
    if {$round == 0} {
      estimate_parasitics -placement
      set gained {}
      dict for {name mean} $means {
        if {$latest - $mean > $tolerance} {
          set now [mean_arrival [subtree_clock_pins [$block findInst $name]]]
          lappend gained [expr {$now - $mean}]
        }
      }
      if {[llength $gained] > 0} {
        set step [expr {max(0.03, [tcl::mathfunc::min {*}$gained])}]
      }
      puts [format "balance_gates: one %s adds %.3f ns" $::balance_buffer $step]
    }
  }
  puts "balance_gates: $::balance_count buffers in front of the gates"
}
