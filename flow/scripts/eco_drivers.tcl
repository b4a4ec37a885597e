# Driver mending on extracted wires

# find the drivers of pins that break the slew or capacitance limits
proc overloaded_drivers {} {
  with_output_to_variable report {
    report_check_types -max_slew -max_capacitance -violators -format end
  }
  set drivers [dict create]
  set kind slew
  foreach line [split $report \n] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      continue
    }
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
    set name [get_full_name $cell]
    if {[dict exists $drivers $name] && [lindex [dict get $drivers $name] 3] eq "capacitance"} {
      continue
    }
    dict set drivers $name [list $cell $net $driver $kind]
  }

  # add the drivers of SRAM inputs that come near the SRAM's slew limit
  # Each round routes every net on an SRAM pin again, and the new route can
  # move a pin's slew by several percent: in the release 1.2 candidate,
  # u_align_ram1 A_DIN[58] came out of the final ECO's route at 0.599 ns
  # against the SRAM's 0.5952 ns, behind an sg13g2_buf_2 440 um away. Where
  # ECO_MACRO_PIN_SLEW is set, a driver whose SRAM pin sees more than that on
  # the extraction is mended as if it broke the limit.
  if {[info exists ::env(ECO_MACRO_PIN_SLEW)] && $::env(ECO_MACRO_PIN_SLEW) ne ""} {
    set near 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
          utl::error FLW 996 "eco_drivers: no timing pin for [$inst getName] [[$iterm getMTerm] getName]"
        }
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $::env(ECO_MACRO_PIN_SLEW)} {
          continue
        }
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
          continue
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![string match sg13g2_* $master] || [string match sg13g2_dlygate* $master] ||
            [string match clk* [get_full_name $cell]]} {
          continue
        }
        set name [get_full_name $cell]
        if {![dict exists $drivers $name]} {
          dict set drivers $name [list $cell $net $driver slew]
          incr near
        }
      }
    }
    puts "eco_drivers: $near SRAM pin drivers over $::env(ECO_MACRO_PIN_SLEW) ns of slew"
  }
  return $drivers
}

set ::eco_buffered [dict create]

# continue the drive buffer numbers of the earlier rounds
# Every round buffers into a database that may hold an earlier round's
# eco_drive_N cells and their eco_drive_N_out nets, and dbInst_create and
# dbNet_create return NULL for a name in use.
set ::eco_drive_count -1
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[regexp {^eco_drive_([0-9]+)(_out)?$} [$object getName] -> number]} {
    set ::eco_drive_count [expr {max($::eco_drive_count, $number)}]
  }
}

# upsize each overloaded driver, or buffer its wire
# A new master keeps the extracted wires valid, which mends a slew miss. Every
# buffer size has the same 300 fF limit, so a capacitance miss, or a driver
# already the largest of its kind, gets a buf_8 halfway between the driver and
# its loads, which takes over every load and halves the wire that each drives.
proc mend_overloaded_drivers {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  set resized 0
  set left {}
  dict for {name item} [overloaded_drivers] {
    lassign $item cell net driver kind
    # The extraction still gives a buffered net its old wire, so skip it.
    if {[dict exists $::eco_buffered $name]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    set larger ""
    if {$kind ne "capacitance" && [regexp {^(.*_)([0-9]+)$} $master -> family size]} {
      foreach next {2 4 8 16} {
        if {$next > $size && [[ord::get_db] findMaster $family$next] ne "NULL"} {
          set larger $family$next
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
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 4 + $sum_x / [llength $loads] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 4 + $sum_y / [llength $loads] / 2}]
    set buffer_name eco_drive_[incr ::eco_drive_count]
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set driven [odb::dbNet_create $block ${buffer_name}_out]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $driven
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
