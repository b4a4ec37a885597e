# Worst slack of one mode and corner

# load the corner's views
set corner $::env(CHINOOK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set pads $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set sram $::env(CHINOOK_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist
dict set libraries slow [list $platform/sg13g2_stdcell_slow_1p08V_125C.lib \
  $pads/sg13g2_io_slow_1p08V_3p0V_125C.lib ${sram}_slow_1p08V_125C.lib]
dict set libraries typ [list $platform/sg13g2_stdcell_typ_1p20V_25C.lib \
  $pads/sg13g2_io_typ_1p2V_3p3V_25C.lib ${sram}_typ_1p20V_25C.lib]
dict set libraries fast [list $platform/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $pads/sg13g2_io_fast_1p32V_3p6V_m40C.lib ${sram}_fast_1p32V_m55C.lib]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(CHINOOK_DB)

# constrain the mode with the built tree
set ::clock_tree_built 1
read_sdc $::env(CHINOOK_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# read the parasitics after the SDC
# The SPEF's C_UNIT line carries the corner's capacitance scale.
read_spef $::env(CHINOOK_SPEF)
set_cmd_units -time ns -capacitance fF

# count the drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "fill_timing: error: unparsed annotation report: $annotation"
  exit 1
}
puts "NETS [llength [get_nets -hierarchical *]] UNANNOTATED $unannotated"

# write each endpoint's slack for the comparison
set ends [open $::env(CHINOOK_ENDS) w]
foreach {delay check} {max setup min hold} {
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    puts $ends [format "%s %.4f %s" $check [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]]]
  }
}
close $ends

# report the worst slack and its path
foreach {delay check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $delay]
  set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq ""} {
    puts "fill_timing: error: no $check path"
    exit 1
  }
  puts [format "WORST %s %.4f %s %s" $check [sta::time_sta_ui $worst] \
    [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
}
puts "END"
