# Delay cells on the worst setup paths

# load the design at the slow corner with the sign-off extraction
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
foreach library [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $::env(CHINOOK_VIEWS)/${sram}_slow_1p08V_125C.lib] {
  read_liberty $library
}
read_db $::env(CHINOOK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHINOOK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHINOOK_SPEF)

# report the worst setup paths in full
# The caller reads the delay cells from the report: cells that hold repair
# added (named hold*) and any sg13g2_dlygate.
puts "HOLD_ON_SETUP BEGIN"
report_checks -path_delay max -group_path_count $::env(CHINOOK_PATHS) -endpoint_path_count 1 -sort_by_slack \
  -digits 3
puts "HOLD_ON_SETUP END"
