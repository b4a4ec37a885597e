# Cell area in each logic band

# read the placed database
set db_file [expr {[info exists ::env(CHINOOK_DB)] ? $::env(CHINOOK_DB) : "build/flow/results/ihp-sg13g2/chinook/base/3_place.odb"}]
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# find the SRAM rows by their macros
proc macro_box {name} {
  global block dbu
  set inst [$block findInst "u_core.${name}.u_macro"]
  if {$inst == "NULL"} {
    error "band_utilization: no macro u_core.${name}.u_macro"
  }
  set box [$inst getBBox]
  return [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
lassign [macro_box u_align_ram0] row1_y0 row1_y1
lassign [macro_box u_map_ram0] row2_y0 row2_y1
lassign [macro_box u_map_ram2] row3_y0 row3_y1
lassign [macro_box u_resid_ram] row4_y0 row4_y1

# sum standard-cell area by the band that holds each cell's centre
proc band {name y0 y1} {
  global block dbu core_x0 core_x1
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match "CORE*" [$master getType]]} {
      continue
    }
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$y >= $y0 && $y < $y1} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      incr count
    }
  }
  set total [expr {($core_x1 - $core_x0) * ($y1 - $y0)}]
  puts [format "%s: %d cells, %.0f um2 in %.0f um2 (%.0f um high), %.1f%%" \
    $name $count $area $total [expr {$y1 - $y0}] [expr {100.0 * $area / $total}]]
}
band "band A" $row2_y1 $row1_y0
band "lane band" $row3_y1 $row2_y0
band "band B" $row4_y1 $row3_y0
