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
