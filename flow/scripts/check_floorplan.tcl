# Floorplan check

set failures 0
set passes 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc pass {message} {
  global passes
  incr passes
  puts "ok:   $message"
}

# read the plain settings of flow/config.mk, which the environment overrides
set settings [dict create]
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*([^$#]*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

proc setting {name} {
  global settings
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {![dict exists $settings $name]} {
    utl::error FLW 910 "check_floorplan: no setting $name"
  }
  return [dict get $settings $name]
}

read_db $::env(CHINOOK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "check_floorplan: $::env(CHINOOK_DB)"

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# test a cell against a region by its centre
# A globally placed cell is not yet on a row and may straddle an edge.
proc inside {cell x0 y0 x1 y1} {
  set box [$cell getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  return [expr {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1}]
}

# sort the instances
set srams {}
set pads {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
  } elseif {[$master isPad]} {
    lappend pads $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
}
puts "check_floorplan: [llength $srams] SRAMs, [llength $pads] pad cells, [llength $cells] core cells"

# check the utilization of the core by cells and macros
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [concat $srams $cells] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
lassign [setting UTILIZATION_RANGE] low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% lies outside %s to %s%%" $utilization $low $high]
} else {
  pass [format "utilization %.1f%% (range %s to %s%%)" $utilization $low $high]
}

# check each SRAM's place, grid, orientation and pin edge
# Each wrapper has its row's orientation. The pin edge must face the cells that
# the pins connect to and must not lie against the core edge.
set expected_orient {
  align_ram0 R0 align_ram1 R0 map_ram0 R0 map_ram1 R0
  map_ram2 MX map_ram3 MX resid_ram MX
}
set halo [setting MACRO_HALO]
set found {}
if {[llength $srams] != 7} {
  fail "found [llength $srams] SRAMs, expected 7"
}
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {(align_ram[01]|map_ram[0-3]|resid_ram)[./]u_macro$} $name -> wrapper]} {
    fail "SRAM $name belongs to no known wrapper"
    continue
  }
  lappend found $wrapper
  set failures_before $failures
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    fail "$wrapper lies outside the core"
  }
  if {$x0 % 5 != 0 || $y0 % 5 != 0} {
    fail "$wrapper origin ([um $x0], [um $y0]) is off the 0.005 um grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$wrapper is not fixed ([$inst getPlacementStatus])"
  }
  set orient [$inst getOrient]
  if {$orient ne [dict get $expected_orient $wrapper]} {
    fail "$wrapper is $orient, expected [dict get $expected_orient $wrapper]"
  }

  # find the pin edge from the signal pins and the side of the cells they feed
  set pin_y 0.0
  set pin_count 0
  set cell_y 0.0
  set cell_count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] ok px py
    if {!$ok} {
      continue
    }
    set pin_y [expr {$pin_y + $py}]
    incr pin_count
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst || ![[$owner getMaster] isCore]} {
        continue
      }
      lassign [$owner getLocation] ox oy
      set cell_y [expr {$cell_y + $oy}]
      incr cell_count
    }
  }
  set middle [expr {($y0 + $y1) / 2.0}]
  set pins_down [expr {$pin_y / max($pin_count, 1) < $middle}]
  set edge [expr {$pins_down ? "down" : "up"}]
  if {$pins_down && $y0 - [$core yMin] < 20 * $dbu} {
    fail "$wrapper has its pin edge against the south core edge"
  } elseif {!$pins_down && [$core yMax] - $y1 < 20 * $dbu} {
    fail "$wrapper has its pin edge against the north core edge"
  }
  if {$cell_count > 0} {
    set logic_y [expr {$cell_y / $cell_count}]
    if {$pins_down != ($logic_y < $middle)} {
      fail "$wrapper has its pins $edge but its logic [expr {$pins_down ? "above" : "below"}] it"
    }
  }
  if {$failures == $failures_before} {
    pass [format "%-10s %-2s pins %-4s at (%.3f, %.3f)" $wrapper $orient $edge [um $x0] [um $y0]]
  }

  # keep the halo clear of cells
  set hx0 [expr {$x0 - round($halo * $dbu)}]
  set hy0 [expr {$y0 - round($halo * $dbu)}]
  set hx1 [expr {$x1 + round($halo * $dbu)}]
  set hy1 [expr {$y1 + round($halo * $dbu)}]
  set intruders 0
  foreach cell $cells {
    if {[inside $cell $hx0 $hy0 $hx1 $hy1]} {
      incr intruders
      if {$intruders <= 3} {
        fail "[$cell getName] sits in the halo of $wrapper"
      }
    }
  }
  if {$intruders > 3} {
    fail "[expr {$intruders - 3}] more cells sit in the halo of $wrapper"
  }
}
foreach wrapper [dict keys $expected_orient] {
  if {$wrapper ni $found} {
    fail "no SRAM for $wrapper"
  }
}

# keep the hard blockages clear of cells
set blocked 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
    continue
  }
  set bbox [$blockage getBBox]
  foreach cell $cells {
    if {[inside $cell [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
      incr blocked
      if {$blocked <= 3} {
        fail "[$cell getName] sits in the blockage at ([um [$bbox xMin]], [um [$bbox yMin]])"
      }
    }
  }
}
if {$blocked == 0} {
  pass "hard blockages are clear of cells"
}

# check the pads against the sides of the pad table
set pad_table [dict create]
dict set pad_table west {rx_clk rx_valid vdd_w0 vss_w0}
dict set pad_table north {vdd_n0 vss_n0 iovdd_n0 iovdd_n1 iovss_n0 iovss_n1}
dict set pad_table east {tx_clk vdd_e0 vss_e0 iovdd_e0 iovss_e0}
dict set pad_table south {sys_clk rst_n fault_n enc_a enc_b test_mode scan_en mbist_en
  vdd_s0 vdd_s1 vss_s0 vss_s1 iovdd_s0 iovss_s0}
for {set i 0} {$i < 16} {incr i} {
  dict lappend pad_table west rx_data_$i
}
for {set i 0} {$i < 12} {incr i} {
  dict lappend pad_table east fire_data_$i
  dict lappend pad_table north fire_data_[expr {$i + 12}]
}
for {set i 0} {$i < 4} {incr i} {
  dict lappend pad_table east phase_strobe_$i
  dict lappend pad_table north phase_strobe_[expr {$i + 4}]
}

proc side_of {inst} {
  global die
  set box [$inst getBBox]
  set west [expr {[$box xMin] - [$die xMin]}]
  set east [expr {[$die xMax] - [$box xMax]}]
  set south [expr {[$box yMin] - [$die yMin]}]
  set north [expr {[$die yMax] - [$box yMax]}]
  set nearest [tcl::mathfunc::min $west $east $south $north]
  foreach side {west east south north} {
    if {[set $side] == $nearest} {
      return $side
    }
  }
}

set pad_count 0
set misplaced 0
dict for {side names} $pad_table {
  foreach name $names {
    incr pad_count
    set inst [$block findInst u_pad_$name]
    if {$inst eq "NULL"} {
      fail "pad u_pad_$name is missing"
      incr misplaced
      continue
    }
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      fail "pad u_pad_$name is not placed"
      incr misplaced
      continue
    }
    set actual [side_of $inst]
    if {$actual ne $side} {
      fail "pad u_pad_$name is on the $actual side, the table puts it $side"
      incr misplaced
    }
  }
}
foreach inst $pads {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  regsub {^u_pad_} [$inst getName] {} name
  set listed 0
  dict for {side names} $pad_table {
    if {$name in $names} {
      set listed 1
    }
  }
  if {!$listed} {
    fail "pad [$inst getName] is not in the pad table"
    incr misplaced
  }
}
if {$misplaced == 0} {
  pass "$pad_count pads on the sides of the pad table"
}

# check the signal routing layers
set tech [ord::get_db_tech]
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set layer [setting $name]
  if {$layer ni $allowed} {
    fail "$name is $layer, signals must stay on Metal1 to Metal5"
  }
}
if {[setting MAX_ROUTING_LAYER] ne "Metal5"} {
  fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], expected Metal5"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getName] ni $allowed} {
      incr high_wires
      fail "net [$net getName] has a wire on [[$shape getTechLayer] getName]"
      break
    }
  }
}
if {$high_wires == 0} {
  pass "signals limited to [setting MIN_ROUTING_LAYER] .. [setting MAX_ROUTING_LAYER]"
}

# check that every flop is a scan flop
# The chains are stitched after placement, so only the swap is checked here.
set scan_flops 0
set plain_flops {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain_flops [$cell getName]
  }
}
if {$scan_flops == 0} {
  fail "no scan flops"
}
if {[llength $plain_flops] > 0} {
  fail "[llength $plain_flops] plain flops left, first [lindex $plain_flops 0]"
} else {
  pass "$scan_flops scan flops, no plain flop"
}

puts "check_floorplan: $passes passed, $failures failed"
exit [expr {$failures > 0}]
