# Fire port register skew

# delay the early fire port registers toward the mean
# The tree builder ignores latencies set on pins, so each register that is
# early by more than the target gets clock buffers in front of its own pin.
# The sign-off limit is 0.5 ns from the mean of the 32 registers.
proc balance_port_skew {target {estimate {estimate_parasitics -placement}}} {
  set clock_pins {}
  foreach pattern {u_core.u_fire_serializer.fire_data* u_core.u_fire_serializer.phase_strobe*} {
    foreach cell [get_cells $pattern] {
      lappend clock_pins [get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
  if {[llength $clock_pins] != 32} {
    utl::error FLW 990 "port_skew: found [llength $clock_pins] fire port registers, not 32"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  port_skew_report "before" $clock_pins
  set added 0
  for {set round 0} {$round < 6} {incr round} {
    set average [port_skew_mean $clock_pins]
    set early {}
    foreach pin $clock_pins {
      if {[get_property $pin arrival_max_rise] < $average - $target} {
        lappend early $pin
      }
    }
    if {[llength $early] == 0} {
      break
    }
    foreach pin $early {
      set cell [get_cells -of_objects $pin]
      set box [[sta::sta_to_db_inst $cell] getBBox]
      set name [regsub -all {[^A-Za-z0-9]+} [get_full_name $cell] _]
      insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name port_skew_${round}_$name
      incr added
    }
    {*}$estimate
  }
  port_skew_report "after $added buffers" $clock_pins
  return $added
}

proc port_skew_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc port_skew_report {label pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  puts [format "port_skew: %s, mean %.3f ns, earliest %.3f, latest %.3f" $label [port_skew_mean $pins] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# bring the receiver's registers toward the mean in shift
# In shift the test mux (u_rx_clk_mux) feeds the receiver's branch from
# sys_clk near the root, so its registers are clocked far ahead of the mean of
# all register clock pins, which sign-off's port skew limit (1.5 ns, clocks
# check) counts from; in the third layout of release 1.2 the receiver's input
# registers came 1.80 ns early. Run in a session with the shift constraints,
# ahead of the shift hold repair, so that the repair sees the new arrivals.
# First the branch's early leaves are padded to its late ones, then
# sg13g2_buf_2 go behind the mux's output until every port register on the
# branch lies within the target of the mean. In shift, rx_data's minimum input
# delay of 0 at the pin then takes more hold delay into the receiver's input
# registers; since the buffers delay rx_clk's own branch in func by as much,
# the func setup of those paths, which share the delay cells, stays nearly as
# it was. Buffers on the mux's sys_clk input alone would cost that setup the
# whole added hold delay. Needs clock_leaves.tcl (delay_leaf, leaf_sinks,
# leaf_mean).
proc rx_branch_leaves {mux} {
  set leaves {}
  set nets [list [[$mux findITerm X] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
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
    if {$sinks > 0 && $others == 0 && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# a register is at a port where a data input is driven from an input port's
# pad cell through buffers and delay cells only
proc port_register {inst} {
  foreach pin {D SCD} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]] > 0} {
        return 1
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set master [[$driver getInst] getMaster]
      if {[string match sg13g2_IOPad* [$master getName]]} {
        return 1
      }
      if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return 0
}

proc all_register_mean {} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ![leaf_sink $iterm]} {
        continue
      }
      set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {[string is double -strict $arrival] && $arrival < 1e9} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 991 "rx_shift_skew: no register clock pin has an arrival"
  }
  return [list [expr {$sum / $count}] $count]
}

proc balance_rx_shift_skew {target} {
  set block [ord::get_db_block]
  set mux NULL
  foreach inst [$block getInsts] {
    if {[string match *u_rx_clk_mux.u_cell [$inst getName]]} {
      set mux $inst
    }
  }
  if {$mux eq "NULL"} {
    utl::error FLW 992 "rx_shift_skew: no receiver clock mux"
  }
  set leaves [rx_branch_leaves $mux]
  set ports {}
  foreach leaf $leaves {
    foreach iterm [leaf_sinks $leaf] {
      if {[port_register [$iterm getInst]]} {
        lappend ports [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $leaves] == 0 || [llength $ports] == 0} {
    utl::error FLW 993 "rx_shift_skew: [llength $leaves] leaves and [llength $ports] port registers below the mux"
  }

  # pad the branch's early leaves to its 90th percentile
  estimate_parasitics -placement
  set means {}
  foreach leaf $leaves {
    lappend means [leaf_mean $leaf]
  }
  set sorted [lsort -real $means]
  set late [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
  set pads 0
  foreach leaf $leaves mean $means {
    set count [expr {int(round(($late - $mean) / $::leaf_pad_step))}]
    for {set index 0} {$index < $count} {incr index} {
      delay_leaf $leaf
      incr pads
    }
  }
  puts [format "rx_shift_skew: %d leaves below the mux, %.3f to %.3f ns, %d pads to %.3f ns" \
    [llength $leaves] [lindex $sorted 0] [lindex $sorted end] $pads $late]

  # delay the branch in test modes until its port registers are near the mean
  set added 0
  set box [$mux getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    lassign [all_register_mean] mean count
    set earliest inf
    set latest -inf
    foreach pin $ports {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || $arrival > 1e9} {
        utl::error FLW 994 "rx_shift_skew: [get_full_name $pin] has no arrival"
      }
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
    }
    puts [format "rx_shift_skew: round %d, mean %.3f ns of %d clock pins, %d port registers below the mux %.3f to %.3f ns, %d buffers" \
      $round $mean $count [llength $ports] $earliest $latest $added]
    if {$mean - $earliest <= $target || $latest - $mean >= $target} {
      break
    }
    set x_net [get_nets -of_objects [get_pins [$mux getName]/X]]
    insert_buffer -buffer_cell sg13g2_buf_2 -net $x_net \
      -load_pins [get_pins -of_objects $x_net -filter "direction == input"] \
      -location $location -buffer_name rx_delay_$added
    foreach iterm [[[$mux findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        [[[$iterm getInst] findITerm X] getNet] setSigType CLOCK
      }
    }
    incr added
  }
  set skew [expr {max($mean - $earliest, $latest - $mean)}]
  puts [format "rx_shift_skew: %d pads, %d buffers behind the mux, port skew %.3f ns (target %.3f)" \
    $pads $added $skew $target]
  return $added
}
