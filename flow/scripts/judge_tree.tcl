# Clock tree figures at one stage

# load the stage at one corner
# JUDGE_PARASITICS is placement or global_routing; JUDGE_ACTIVITY, where set,
# is the sign-off command's activity annotation of an earlier run, so that
# the power figure counts each gate's subtree at its print duty.
set corner $::env(JUDGE_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
dict set libraries slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $::env(CHINOOK_VIEWS)/${sram}_slow_1p08V_125C.lib]
dict set libraries typ [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $::env(CHINOOK_VIEWS)/${sram}_typ_1p20V_25C.lib]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(JUDGE_DB)
read_sdc $::env(JUDGE_SDC)
set_propagated_clock [all_clocks]
# scale the wire capacitance as sign-off scales it at this corner
# JUDGE_CAP_SCALE (1.12 at the slow corner) multiplies every capacitance of
# the platform's wire model, so that a tree judged on the global route sees
# the loads that sign-off will.
set scale [expr {[info exists ::env(JUDGE_CAP_SCALE)] ? $::env(JUDGE_CAP_SCALE) : 1.0}]
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^(set_(layer|wire)_rc .*-capacitance )([0-9.eE+-]+)(.*)$} $line -> head kind value tail]} {
    set line "$head[expr {$value * $scale}]$tail"
  }
  if {[string match set_* $line]} {
    eval $line
  }
}
close $rc_file
puts "JUDGE wire capacitance scaled by $scale"
if {[info exists ::env(JUDGE_SPEF)] && $::env(JUDGE_SPEF) ne ""} {
  read_spef $::env(JUDGE_SPEF)
} else {
  estimate_parasitics -$::env(JUDGE_PARASITICS)
}
source $::env(CHINOOK_ROOT)/flow/scripts/balance_gates.tcl
source $::env(CHINOOK_ROOT)/flow/scripts/group_gates.tcl
source $::env(CHINOOK_ROOT)/flow/scripts/clock_leaves.tcl
set ::group_sram_rows [sram_rows]

# count the tree's cells by master and by name
set block [ord::get_db_block]
set classes [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach {pattern class} {clkbuf_* tree clkload* dummy clkbal_* balance clksplit* split hold* hold
                           clkband_* band clkcross_* crossing *u_drive gate_buffer} {
    if {[string match $pattern $name]} {
      dict incr classes "$class $master"
    }
  }
  if {[string match sg13g2_dlygate* $master]} {
    dict incr classes "delay $master"
  }
}
foreach key [lsort [dict keys $classes]] {
  puts "CELLS $key [dict get $classes $key]"
}

if {$corner eq "slow"} {
  # read each register's late rising arrival and clock slew, by root gate
  # Each register belongs to the gate or band buffer nearest above it.
  set gated [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" && ![string match clkband_* [$inst getName]]} {
      continue
    }
    foreach iterm [subtree_clock_pins $inst] {
      dict set gated [[$iterm getInst] getName] [$inst getName]
    }
  }

  # read the gates' and their buffers' output slew and delay
  set worst_gate_slew 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set name [$inst getName]
    set output [get_pins -quiet $name/GCLK]
    if {$output eq ""} {
      continue
    }
    set slew [get_property $output slew_max_rise]
    set delay [expr {[get_property $output arrival_max_rise] - [get_property [get_pins $name/CLK] arrival_max_rise]}]
    set line [format "GATE %-60s output slew %.3f ns, delay %.3f ns" $name $slew $delay]
    set worst_gate_slew [expr {max($worst_gate_slew, $slew)}]
    set drive [get_pins -quiet [string map {.u_cell .u_drive} $name]/X]
    if {[is_group_gate $inst] && $drive ne ""} {
      set drive_slew [get_property $drive slew_max_rise]
      append line [format ", buffer slew %.3f ns" $drive_slew]
      set worst_gate_slew [expr {max($worst_gate_slew, $drive_slew)}]
    }
    puts $line
  }
  puts [format "GATESLEW worst gate or gate buffer output slew %.3f ns" $worst_gate_slew]
  set bands [dict create]
  set all {}
  set worst_slew 0.0
  set over 0
  set regions [dict create]
  foreach pin [all_registers -clock sys_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e9} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set cell [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      dict lappend regions sram $arrival
      continue
    }
    set slew [get_property $pin slew_max_rise]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew > 0.15} {
      incr over
    }
    set region [expr {[dict exists $gated $cell] ? [dict get $gated $cell] : "ungated"}]
    # The receiver's group gates hang on rx_clk, which reaches them in no mode
    # as sys_clk's branch; all_registers lists them regardless.
    if {$region ne "ungated" && [is_group_gate [$block findInst $region]] &&
        [is_rx_root [net_root_gate [[[$block findInst $region] findITerm CLK] getNet]]]} {
      set region "rx group gates"
    }
    dict lappend regions $region $arrival
    if {$region ni {ungated "rx group gates"}} {
      lappend all $arrival
      dict lappend bands [band_of [lindex [leaf_centre $inst] 1]] $arrival
    }
  }
  dict for {band values} $bands {
    set sorted [lsort -real $values]
    puts [format "BAND %d %5d  %.3f %.3f %.3f  spread %.3f" $band [llength $sorted] \
      [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end] \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
  dict for {region values} $regions {
    set sorted [lsort -real $values]
    puts [format "REGION %-45s %5d  %.3f %.3f %.3f  spread %.3f" $region [llength $sorted] \
      [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end] \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
  set sorted [lsort -real $all]
  puts [format "SPREAD gated registers %d: %.3f to %.3f ns, spread %.3f ns" [llength $sorted] \
    [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  puts [format "SLEW worst register clock slew %.3f ns, %d pins over 0.15 ns" $worst_slew $over]
  report_worst_slack -max
} else {
  # report power at print duty
  if {[info exists ::env(JUDGE_ACTIVITY)] && $::env(JUDGE_ACTIVITY) ne ""} {
    namespace eval ::so {}
    source $::env(JUDGE_ACTIVITY)
  }
  report_power

  # sum the tree's power by class and master
  set sums [dict create]
  foreach inst [get_cells *] {
    set name [get_name $inst]
    set class ""
    foreach {pattern kind} {clkbuf_* tree clkload* dummy clkbal_* balance clkpad_* pad clkleaf_* leaf clksplit* split
                            clkband_* band clkcross_* crossing *u_drive gate_buffer} {
      if {[string match $pattern $name]} {
        set class $kind
      }
    }
    if {$class eq ""} {
      continue
    }
    set key "$class [get_property [get_lib_cells -of_objects $inst] name]"
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $power}]
  }
  foreach key [lsort [dict keys $sums]] {
    puts [format "POWER %-30s %.3f mW" $key [expr {[dict get $sums $key] * 1e3}]]
  }
}
puts "JUDGE END"
