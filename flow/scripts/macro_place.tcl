# SRAM rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# find the SRAMs by master and wrapper name
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set srams [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {(align_ram[01]|map_ram[0-3]|resid_ram)[./]u_macro$} [$inst getName] -> wrapper]} {
    utl::error FLW 901 "SRAM [$inst getName] belongs to no known wrapper"
  }
  dict set srams $wrapper $inst
}
if {[dict size $srams] != 7} {
  utl::error FLW 902 "found [dict size $srams] SRAMs, expected 7"
}

set master [[dict get $srams align_ram0] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]

# share the free height among the bands
# Bands A, lanes and B take what the four rows leave as 260 : 330 : 260.
set free_height [expr {$core_y1 - $core_y0 - 4 * $sram_height}]
set band_a [expr {$free_height * 260.0 / 850.0}]
set band_lane [expr {$free_height * 330.0 / 850.0}]
set band_b [expr {$free_height * 260.0 / 850.0}]
puts [format "macro_place: bands A %.1f, lanes %.1f, B %.1f um" $band_a $band_lane $band_b]

# centre the two columns around the channel
set channel $::env(MACRO_CHANNEL)
set pair_width [expr {2 * $sram_width + $channel}]
set west_x [expr {$core_x0 + ($core_x1 - $core_x0 - $pair_width) / 2.0}]
set west_x [expr {round($west_x / 0.48) * 0.48}]
set east_x [expr {$west_x + $sram_width + $channel}]
set east_x [expr {round($east_x / 0.48) * 0.48}]

# stack the rows from north to south
set row1_y [expr {$core_y1 - $sram_height}]
set row2_y [expr {$row1_y - $band_a - $sram_height}]
set row4_y $core_y0
set row3_y [expr {$row4_y + $sram_height + $band_b}]

# snap a coordinate down to the 0.005 um manufacturing grid
proc snap {value} {
  return [expr {floor($value / 0.005 + 1e-6) * 0.005}]
}

# assign each wrapper its row and orientation
# Rows 1 and 2 face their pins down, rows 3 and 4 up, all towards the logic.
set layout {}
foreach {wrapper x y orient} [list \
  align_ram0 $west_x $row1_y R0 \
  align_ram1 $east_x $row1_y R0 \
  map_ram0 $west_x $row2_y R0 \
  map_ram1 $east_x $row2_y R0 \
  map_ram2 $west_x $row3_y MX \
  map_ram3 $east_x $row3_y MX \
  resid_ram $east_x $row4_y MX] {
  lappend layout $wrapper [snap $x] [snap $y] $orient
}

# place and fix the SRAMs with their halos
set halo $::env(MACRO_HALO)
set halo_dbu [expr {round($halo * $dbu)}]
foreach {wrapper x y orient} $layout {
  set inst [dict get $srams $wrapper]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  $inst setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu 0
  puts [format "macro_place: %-10s %-3s at %.3f %.3f" $wrapper $orient $x $y]
}

# block the halos too, since the global placer ignores cut rows
foreach {wrapper x y orient} $layout {
  set x0 [snap [expr {$x - $halo}]]
  set y0 [snap [expr {$y - $halo}]]
  set x1 [snap [expr {$x + $sram_width + $halo}]]
  set y1 [snap [expr {$y + $sram_height + $halo}]]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# block the channels between the two macros of a row
foreach row_y [list $row1_y $row2_y $row3_y] {
  set x0 [snap [expr {$west_x + $sram_width}]]
  set y0 [snap $row_y]
  set x1 [snap $east_x]
  set y1 [snap [expr {$row_y + $sram_height}]]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# thin out the cells along each pin edge
# The pins face the logic, so cells may sit beyond the halo, but only at
# PIN_EDGE_DENSITY percent, so that the first rows keep room for the escapes.
set depth $::env(PIN_EDGE_DEPTH)
set density $::env(PIN_EDGE_DENSITY)
foreach {wrapper x y orient} $layout {
  set x0 [expr {$x - $halo}]
  set x1 [expr {$x + $sram_width + $halo}]
  if {$orient eq "R0"} {
    set y1 [expr {$y - $halo}]
    set y0 [expr {$y1 - $depth}]
  } else {
    set y0 [expr {$y + $sram_height + $halo}]
    set y1 [expr {$y0 + $depth}]
  }
  create_blockage -region [list [snap $x0] [snap $y0] [snap $x1] [snap $y1]] -max_density $density
}
