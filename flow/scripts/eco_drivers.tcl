# Driver mending on extracted wires

# find the drivers of pins that break the slew or capacitance limits
proc overloaded_drivers {} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators -format end
  }
  set drivers [dict create]
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![string match sg13g2_* $master] || [string match sg13g2_IOPad* $master] ||
        [string match sg13g2_dlygate* $master] ||
        [string match clk* [get_full_name $cell]]} {
      continue
    }
    dict set drivers [get_full_name $cell] [list $cell $net $driver]
  }
  return $drivers
}

set ::eco_buffered [dict create]

# upsize each overloaded driver, or buffer it
# A new master keeps the extracted wires valid. A driver that is already the
# largest of its kind gets a buf_8 beside it, which takes over every load.
proc mend_overloaded_drivers {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  set resized 0
  set left {}
  dict for {name item} [overloaded_drivers] {
    lassign $item cell net driver
    # The extraction still gives a buffered net its old wire, so skip it.
    if {[dict exists $::eco_buffered $name]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    set larger ""
    if {[regexp {^(.*_)([0-9]+)$} $master -> kind size]} {
      foreach next {2 4 8 16} {
        if {$next > $size && [[ord::get_db] findMaster $kind$next] ne "NULL"} {
          set larger $kind$next
          break
        }
      }
    }
    if {$larger ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $larger]
      incr resized
      continue
    }
    set output [$block findNet [string map {[ \\[ ] \\]} [get_full_name $net]]]
    if {$output eq "NULL"} {
      utl::error FLW 997 "eco_drivers: no net [get_full_name $net]"
    }
    set buffer [odb::dbInst_create $block $buffer_master eco_drive_[dict size $::eco_buffered]]
    set box [$inst getBBox]
    $buffer setLocation [$box xMax] [$box yMin]
    $buffer setPlacementStatus PLACED
    set driven [odb::dbNet_create $block eco_drive_[dict size $::eco_buffered]_out]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $driven
      }
    }
    [$buffer findITerm A] connect $output
    [$buffer findITerm X] connect $driven
    dict set ::eco_touched_nets [$output getName] $output
    dict set ::eco_touched_nets [$driven getName] $driven
    dict set ::eco_buffered $name 1
    lappend left $name
  }
  puts "eco_drivers: $resized drivers resized, [llength $left] buffered: [lrange $left 0 9]"
  return [expr {$resized + [llength $left]}]
}
