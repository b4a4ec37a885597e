# Timing at one corner

# load one corner alone
# With both corners in one session the forwarded clock mixes their delays.
set corner $::env(CHINOOK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
dict set libraries slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $::env(CHINOOK_VIEWS)/${sram}_slow_1p08V_125C.lib]
dict set libraries fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $::env(CHINOOK_VIEWS)/${sram}_fast_1p32V_m55C.lib]
dict set libraries typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $::env(CHINOOK_VIEWS)/${sram}_typ_1p20V_25C.lib]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $::env(CHINOOK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHINOOK_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# take the parasitics from a SPEF, the global route or the placement
if {[info exists ::env(CHINOOK_SPEF)] && $::env(CHINOOK_SPEF) ne ""} {
  read_spef $::env(CHINOOK_SPEF)
} elseif {[info exists ::env(CHINOOK_GUIDES)] && $::env(CHINOOK_GUIDES) ne ""} {
  read_guides $::env(CHINOOK_GUIDES)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

puts "report_corner: $::env(CHINOOK_DB) at the $corner corner"
report_units
report_wns -max
report_tns -max
report_wns -min
report_tns -min

# list the worst endpoints
foreach {delay title} {max setup min hold} {
  puts "\nworst $title endpoints: slack, start, end"
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 15 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "%8.3f %s -> %s" [sta::time_sta_ui [$path_end slack]] \
      [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
  }
}

# show the fire port alone
set fire_outputs [get_ports {fire_data[*] phase_strobe[*]}]
puts "\nfire port setup"
report_checks -path_delay max -to $fire_outputs -format end -group_path_count 4
puts "\nfire port hold"
report_checks -path_delay min -to $fire_outputs -format end -group_path_count 4
report_checks -path_delay min -to $fire_outputs -digits 3
report_clock_skew
