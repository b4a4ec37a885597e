# Hand-off views

# One session writes the layout views, the constraints of one mode, or the
# timing model of one corner. A second corner in the session gives the fast
# model the slow clock-to-output, and read_sdc adds to what is already read.
set views $::env(CHINOOK_VIEW_DIR)
set step $::env(CHINOOK_VIEW_STEP)
file mkdir $views

if {$step eq "layout"} {
  read_db $::env(CHINOOK_DB)
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # write the abstract
  set lef $views/chinook.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # add the supply pads
  # The abstract has pins for the signal ports alone. Each supply net gets a
  # pin with a port on every bond pad that carries it.
  set supplies {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bondpad_70x70"} {
      continue
    }
    set net [[$inst findITerm pad] getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set box [$inst getBBox]
    dict lappend supplies [$net getName] [list [$net getSigType] \
      [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
      [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
  }
  set pins ""
  dict for {name pads} $supplies {
    append pins "  PIN $name\n    DIRECTION INOUT ;\n    USE [lindex $pads 0 0] ;\n"
    foreach pad $pads {
      append pins "    PORT\n      LAYER TopMetal2 ;\n        RECT [join [lrange $pad 1 end]] ;\n    END\n"
    }
    append pins "  END $name\n"
  }
  set file [open $lef]
  set text [read $file]
  close $file
  set end [string first "\n  OBS" $text]
  if {$end < 0} {
    set end [string first "\nEND chinook" $text]
  }
  if {$end < 0 || [dict size $supplies] == 0} {
    error "write_views: no place for the supply pins in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file "[string range $text 0 $end]$pins[string range $text [expr {$end + 1}] end]"
  close $file
  puts "write_views: $lef, supply pins [dict keys $supplies]"

  # leave the physical-only cells out of the netlist
  # A master without a signal pin (fill, decap, pad filler, corner) has
  # nothing to connect or time.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/chinook.v
  puts "write_views: $views/chinook.v, [llength $physical] physical masters left out"
  puts "write_views: done"
  exit 0
}

if {[string match mode=* $step]} {
  set mode [string range $step 5 end]
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

  # read the typical libraries for the driving cells
  read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  read_liberty $::env(CHINOOK_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
  read_db $::env(CHINOOK_DB)

  # write the mode flat, with the built tree's clocks propagated
  set ::clock_tree_built 1
  read_sdc flow/sdc/chinook_$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/chinook_$mode.sdc
  puts "write_views: $views/chinook_$mode.sdc"
  puts "write_views: done"
  exit 0
}

# write the timing model of one corner
source $::env(CHINOOK_ROOT)/flow/scripts/report_corner.tcl

# time the forwarded clock as an output of sys_clk
# The divided clock carries the port's own name, so the model would relate the
# tx_clk pin's arcs to itself, which a reader drops (STA-1212). Without the
# generated clocks the pin's arc starts at sys_clk, as the board sees it.
delete_generated_clock [get_clocks {tx_clk_pin tx_clk}]
set model chinook_$::env(CHINOOK_CORNER_NAME)
write_timing_model -library_name $model $views/$model.lib
puts "write_views: $views/$model.lib"
puts "write_views: done"
