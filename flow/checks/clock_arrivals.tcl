# Clock arrivals at one corner

# load the corner
# The SRAM Liberty is the flow's copy, with the output load limit in pF.
set corner $::env(CHINOOK_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
dict set libraries slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $::env(CHINOOK_VIEWS)/${sram}_slow_1p08V_125C.lib]
dict set libraries typ [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $::env(CHINOOK_VIEWS)/${sram}_typ_1p20V_25C.lib]
dict set libraries fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $::env(CHINOOK_VIEWS)/${sram}_fast_1p32V_m55C.lib]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(CHINOOK_DB)
read_sdc $::env(CHINOOK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHINOOK_SPEF)

# count the drivers the SPEF left out
# Floating outputs of dummy loads, pads and ports are never in the SPEF.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "ERROR unparsed annotation report: $annotation"
  exit 1
}
puts "NETS [llength [get_nets -hierarchical *]] UNANNOTATED $unannotated"

# read the late arrival of the rising sys_clk edge at each clock pin
# all_registers ignores case analysis, so it also lists registers that only
# rx_clk reaches in this mode. Those show no sys_clk line and are skipped.
set latch_pins [dict create]
foreach pin [all_registers -clock sys_clk -level_sensitive -clock_pins] {
  dict set latch_pins [get_full_name $pin] 1
}
set skipped 0
foreach pin [all_registers -clock sys_clk -clock_pins] {
  sta::redirect_string_begin
  sta::report_arrival_wrt_clks $pin [sta::cmd_scene] 0 4
  set report [sta::redirect_string_end]
  set arrival ""
  foreach line [split $report \n] {
    if {[regexp {^\(sys_clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
      if {$rise_late ne "---"} {
        set arrival $rise_late
      } elseif {$fall_late ne "---"} {
        set arrival $fall_late
      }
    }
  }
  if {$arrival eq ""} {
    incr skipped
    continue
  }
  set cell [get_cells -of_objects $pin]
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isBlock]} {
    set kind sram
  } elseif {[dict exists $latch_pins [get_full_name $pin]]} {
    set kind latch
  } else {
    set kind flop
  }
  puts "ARRIVAL $kind [get_full_name $pin] $arrival [$master getName]"
}
puts "SKIPPED $skipped"

# count the cells that carry sys_clk
set carriers [dict create buffer 0 inverter 0 gate 0 other 0]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {"sys_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  set lib_cell [get_lib_cells -of_objects [$pin instance]]
  if {$lib_cell eq ""} {
    dict incr carriers other
  } elseif {[get_property $lib_cell is_buffer]} {
    dict incr carriers buffer
  } elseif {[get_property $lib_cell is_inverter]} {
    dict incr carriers inverter
  } elseif {[string match *lgcp* [get_name $lib_cell]]} {
    dict incr carriers gate
  } else {
    dict incr carriers other
  }
}
dict for {kind count} $carriers {
  puts "CARRIER $kind $count"
}

# count the cells the repairs and the tree builder added
set added [dict create hold 0 dlygate 0 clkbuf 0 clkload 0]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match hold* $name]} {
    dict incr added hold
  }
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    dict incr added dlygate
  }
  if {[string match clkbuf_* $name]} {
    dict incr added clkbuf
  }
  if {[string match clkload* $name]} {
    dict incr added clkload
  }
}
dict for {kind count} $added {
  puts "ADDED $kind $count"
}
puts "END"
