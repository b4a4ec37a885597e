# Placement timing at the slow corner

# load the slow corner alone
# With both corners in one session the forwarded clock mixes their pad delays.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $::env(CHINOOK_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(CHINOOK_DB)
read_sdc $::env(CHINOOK_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# report the totals
puts "report_placement: $::env(CHINOOK_DB)"
report_units
report_wns
report_tns
report_worst_slack -min

# find a path's launch pin and count its cells
proc path_start {path_end} {
  set path [$path_end path]
  return [[$path start_path] pin]
}

proc path_depth {path_end} {
  set path [$path_end path]
  set start [path_start $path_end]
  set cells {}
  foreach pin [$path pins] {
    if {![$pin is_top_level_port]} {
      lappend cells [get_full_name [$pin instance]]
    }
    if {$pin eq $start} {
      break
    }
  }
  return [expr {[llength [lsort -unique $cells]] - 1}]
}

# list the worst endpoints, one path each
puts "\nworst setup paths: slack, depth, start, end"
foreach path_end [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set slack [sta::time_sta_ui [$path_end slack]]
  puts [format "%8.3f %3d %s -> %s" $slack [path_depth $path_end] \
    [get_full_name [path_start $path_end]] [get_full_name [$path_end pin]]]
}

# list them again without the SRAM read flops, whose slack the macro sets
puts "\nworst setup paths into logic: slack, depth, start, end"
set shown 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack] {
  if {[string match {*dout\[*} [get_full_name [$path_end pin]]]} {
    continue
  }
  set slack [sta::time_sta_ui [$path_end slack]]
  puts [format "%8.3f %3d %s -> %s" $slack [path_depth $path_end] \
    [get_full_name [path_start $path_end]] [get_full_name [$path_end pin]]]
  if {[incr shown] == 25} {
    break
  }
}

# print the worst path of each group
puts "\nworst setup path in full"
report_checks -path_delay max -fields {slew cap fanout} -digits 3
puts "\nworst hold path in full"
report_checks -path_delay min -digits 3
