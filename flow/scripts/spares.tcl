# Spare cell groups

# Sourced by the scan stage, before detailed placement legalizes the new
# cells. SPARE_REACH (um) overrides the default reach.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# reach and pitch
# A square grid of pitch p leaves no point further than p / sqrt(2) from a
# node. The grid is drawn 15 um inside the reach, which covers legalization,
# the width of a group and the spacing of the sample points below.
set reach 200.0
if {[info exists ::env(SPARE_REACH)]} {
  set reach $::env(SPARE_REACH)
}
set target [expr {$reach - 15.0}]
set pitch [expr {$target * sqrt(2.0)}]

# group contents
set gate_masters {sg13g2_buf_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_mux2_1 sg13g2_a21oi_1}
set flop_master sg13g2_sdfrbpq_1
set flop_low_pins {D SCD SCE}
set flop_high_pins {RESET_B}
foreach name [concat $gate_masters $flop_master sg13g2_tielo sg13g2_tiehi] {
  if {[$db findMaster $name] eq "NULL"} {
    utl::error FLW 930 "spares: no master $name"
  }
}

# find the gated clock nets that the spare flops can join
# Each spare flop takes the clock net of the nearest register behind a root
# clock gate, so that the tree builder puts it in a nearby leaf cluster and an
# ECO that uses it finds it already on a balanced branch.
set ::gated_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    set box [$inst getBBox]
    lappend ::gated_flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
  }
}
if {[llength $::gated_flops] == 0} {
  utl::error FLW 931 "spares: no register behind a root clock gate"
}
puts "spares: [llength $::gated_flops] registers behind root clock gates to take a clock from"

proc nearest_clock {x y} {
  set best NULL
  set best_distance inf
  foreach item $::gated_flops {
    lassign $item fx fy net
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# collect the areas to keep clear
# Macros with 10 um around them and every blockage, partial ones included, so
# that no group lands in a channel or on an SRAM pin edge.
set keep_out {}
set ::keep_out_macros {}
set macro_boxes {}
set clearance [expr {round(10.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend keep_out [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    lappend ::keep_out_macros [lindex $keep_out end]
  }
}
set ::channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
    lappend ::channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# sample the rows
# Every third row and every 10 um along it, so no point of a row is more than
# about 8 um from a sample. Groups go only on free samples, but the reach is
# measured over every row outside the macros, since the decap step later fills
# the rows under the channel and pin-edge blockages too.
set step [expr {round(10.0 * $dbu)}]
set samples {}
set channel_samples {}

# tell a point in a channel between SRAMs from one on or beside an SRAM
# A channel is a hard blockage; its rows are filled with decap later, and a
# group goes there only where no free row comes within reach of its top end.
proc in_channel {x y} {
  foreach area $::keep_out_macros {
    lassign $area x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  foreach area $::channels {
    lassign $area x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set covered {}
set core [$block getCoreArea]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {(([$box yMin] - [$core yMin]) / [$box dy]) % 3 != 1} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    set free 1
    foreach area $keep_out {
      lassign $area x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend samples [list $x $y [$box yMin] [$row getOrient]]
    } elseif {[in_channel $x $y]} {
      lappend channel_samples [list $x $y [$box yMin] [$row getOrient]]
    }
    set in_macro 0
    foreach area $macro_boxes {
      lassign $area x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set in_macro 1
        break
      }
    }
    if {!$in_macro} {
      lappend covered [list $x $y]
    }
  }
}
if {[llength $samples] == 0} {
  utl::error FLW 932 "spares: no free row to sample"
}
puts "spares: [llength $samples] sample points in free rows, [llength $covered] in all rows"

# move each grid node to the nearest free sample
set pitch_dbu [expr {$pitch * $dbu}]
set columns [expr {int(ceil([$core dx] / $pitch_dbu))}]
set rows [expr {int(ceil([$core dy] / $pitch_dbu))}]
set x_start [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch_dbu) / 2.0}]
set y_start [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch_dbu) / 2.0}]
set sites {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set gx [expr {$x_start + $column * $pitch_dbu}]
    set gy [expr {$y_start + $row * $pitch_dbu}]
    set best ""
    set best_distance inf
    foreach sample $samples {
      lassign $sample sx sy
      set distance [expr {hypot($sx - $gx, $sy - $gy)}]
      if {$distance < $best_distance} {
        set best $sample
        set best_distance $distance
      }
    }

    # Drop a node that lands next to one already taken, as beside a macro.
    set taken 0
    lassign $best bx by
    foreach site $sites {
      lassign $site tx ty
      if {hypot($tx - $bx, $ty - $by) < $pitch_dbu / 2.0} {
        set taken 1
        break
      }
    }
    if {!$taken} {
      lappend sites $best
    }
  }
}
puts "spares: $columns x $rows grid at [format %.1f $pitch] um, [llength $sites] groups kept"

# add groups where a row point is still out of reach
# The extra group goes on the free sample nearest to the worst point.
set target_dbu [expr {$target * $dbu}]
set unreached 0
set nearest {}
foreach sample $covered {
  lassign $sample sx sy
  set distance inf
  foreach site $sites {
    lassign $site tx ty
    set distance [expr {min($distance, hypot($sx - $tx, $sy - $ty))}]
  }
  lappend nearest $distance
}
while {1} {
  set worst_distance 0.0
  set worst_index -1
  set index 0
  foreach distance $nearest {
    if {$distance > $worst_distance} {
      set worst_distance $distance
      set worst_index $index
    }
    incr index
  }
  if {$worst_distance <= $target_dbu} {
    break
  }
  lassign [lindex $covered $worst_index] wx wy
  set site ""
  set site_distance inf
  foreach sample $samples {
    lassign $sample sx sy
    set distance [expr {hypot($sx - $wx, $sy - $wy)}]
    if {$distance < $site_distance} {
      set site $sample
      set site_distance $distance
    }
  }
  # Where no free row comes within reach, as at the top end of the channel
  # between the top SRAMs, whose free rows start 190 um below it, the group
  # goes into the channel itself. Its cells are fixed there, since the
  # legalizer would move them out of the blockage; the channel's rows are
  # opened for decap before the detailed route.
  if {$site_distance > $target_dbu} {
    foreach sample $channel_samples {
      lassign $sample sx sy
      set distance [expr {hypot($sx - $wx, $sy - $wy)}]
      if {$distance < $site_distance} {
        set site [concat [lrange $sample 0 3] channel]
        set site_distance $distance
      }
    }
  }
  # Leave a point that no row brings 5 um nearer to the own check rather
  # than pile groups beside the last one.
  if {$site_distance > $worst_distance - 5.0 * $dbu} {
    utl::warn FLW 933 [format "spares: (%.1f, %.1f) um stays %.1f um from a group" \
      [expr {double($wx) / $dbu}] [expr {double($wy) / $dbu}] [expr {$worst_distance / $dbu}]]
    lset nearest $worst_index 0.0
    incr unreached
    continue
  }
  lappend sites $site
  lassign $site tx ty
  set updated {}
  foreach sample $covered distance $nearest {
    lassign $sample sx sy
    lappend updated [expr {min($distance, hypot($sx - $tx, $sy - $ty))}]
  }
  set nearest $updated
  puts [format "spares: extra group at (%.1f, %.1f) um%s" [expr {double($tx) / $dbu}] [expr {double($ty) / $dbu}] \
    [expr {[lindex $site 4] eq "channel" ? ", fixed in a channel" : ""}]]
}
puts [format "spares: %d groups, every row point but %d within %.1f um of one" [llength $sites] \
  $unreached [expr {$worst_distance / $dbu}]]

# build the groups
# Each group is a row of cells centred on its site. Gate inputs and the flop's
# data pins go to tie cells, at most 8 pins on each because of the Liberty
# fanout limit. The gates and ties are dont_touch. The flop stays free, since
# a dont_touch flop on a clock net stops the tree builder.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set group 0
set held {}
set clock_counts [dict create]
foreach site $sites {
  lassign $site cx cy row_y row_orient where
  set prefix [format "spare_g%02d" $group]
  incr group

  set members {}
  foreach master_name $gate_masters {
    regsub {^sg13g2_} $master_name {} role
    lappend members [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$role]
  }
  set flop [odb::dbInst_create $block [$db findMaster $flop_master] ${prefix}_flop]
  lappend members $flop

  # collect the pins to tie
  set low_pins {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {$inst eq $flop && [$mterm getName] ni $flop_low_pins} {
        continue
      }
      lappend low_pins $iterm
    }
  }

  # tie them low in sets of 8
  set ties {}
  for {set first 0} {$first < [llength $low_pins]} {incr first 8} {
    set tie_index [llength $ties]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tielo$tie_index]
    set net [odb::dbNet_create $block ${prefix}_low$tie_index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $low_pins $first [expr {$first + 7}]] {
      $iterm connect $net
    }
    lappend ties $tie
  }
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${prefix}_tiehi]
  set net [odb::dbNet_create $block ${prefix}_high]
  [$tie findITerm L_HI] connect $net
  foreach pin $flop_high_pins {
    [$flop findITerm $pin] connect $net
  }
  lappend ties $tie
  set clock_net [nearest_clock $cx $cy]
  [$flop findITerm CLK] connect $clock_net
  dict incr clock_counts [$clock_net getName]

  # place the row of cells around the site
  set cells [concat $ties $members]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set x [expr {$cx - $width / 2}]
  if {$where eq "channel"} {
    # within the row and clear of the SRAMs' halos, on the row's sites, since
    # the legalizer leaves fixed cells alone
    set low [$core xMin]
    set high [$core xMax]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $row_y && [$box xMin] <= $cx && [$box xMax] >= $cx} {
        set low [$box xMin]
        set high [$box xMax]
      }
    }
    foreach area $macro_boxes {
      lassign $area x0 y0 x1 y1
      if {$row_y + $row_height > $y0 - $clearance && $row_y < $y1 + $clearance} {
        if {$x1 + $clearance <= $cx} {
          set low [expr {max($low, $x1 + $clearance)}]
        } elseif {$x0 - $clearance >= $cx} {
          set high [expr {min($high, $x0 - $clearance)}]
        }
      }
    }
    set x [expr {min(max($x, $low), $high - $width)}]
    set offset [expr {double($x - [$core xMin]) / $site_width}]
    set x [expr {[$core xMin] + int(ceil($offset)) * $site_width}]
    if {$x + $width > $high} {
      set x [expr {[$core xMin] + int(floor($offset)) * $site_width}]
    }
    if {$x < $low || $x + $width > $high} {
      utl::error FLW 934 [format "spares: group %s (%.1f um) does not fit between %.1f and %.1f um" $prefix \
        [expr {double($width) / $dbu}] [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
    }
    # The legalizer counts a hard blockage's sites as outside the rows, so
    # the channel's blockage is cut around the group's row.
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage getMaxDensity] != 0 || [$blockage isSoft] || [$box xMin] > $cx || [$box xMax] < $cx ||
          [$box yMin] > $row_y || [$box yMax] < $row_y + $row_height} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] b0 b1 b2 b3
      odb::dbBlockage_destroy $blockage
      if {$row_y > $b1} {
        odb::dbBlockage_create $block $b0 $b1 $b2 $row_y
      }
      if {$row_y + $row_height < $b3} {
        odb::dbBlockage_create $block $b0 [expr {$row_y + $row_height}] $b2 $b3
      }
      puts [format "spares: channel blockage cut at %.2f um for %s" [expr {double($row_y) / $dbu}] $prefix]
    }
  }
  foreach inst $cells {
    $inst setOrient $row_orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus [expr {$where eq "channel" ? "FIRM" : "PLACED"}]
    incr x [[$inst getMaster] getWidth]
    if {$inst ne $flop} {
      lappend held $inst
    }
  }
}

# connect the supplies before dont_touch, which global_connect skips
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
dict for {name count} $clock_counts {
  puts "spares: $count spare flops on $name"
}
puts "spares: $group groups of [expr {[llength $gate_masters] + 1}] cells and their ties"
