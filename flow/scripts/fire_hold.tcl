# Fire port hold at the fast corner

# load the fast corner alone
# With both corners loaded, tx_clk_pin mixes their latencies, so the fire
# port's hold is mended here against the fast corner by itself.
set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
foreach library [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $::env(CHINOOK_VIEWS)/${sram}_fast_1p32V_m55C.lib] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(CHINOOK_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

# find the worst hold slack into one port
proc hold_slack {port} {
  set path_ends [find_timing_paths -path_delay min -to $port -group_path_count 1]
  if {[llength $path_ends] == 0} {
    return inf
  }
  return [sta::time_sta_ui [[lindex $path_ends 0] slack]]
}

# add delay cells in front of each pad until its hold has the margin
# The output pad rises about 0.8 ns slower than it falls into 8 pF, and
# tx_clk rises at the pad while the data may fall, so every fire output needs
# about a nanosecond more than its clock. The setup check has over 6 ns.
set margin $::env(FIRE_HOLD_MARGIN)
set delay_cell sg13g2_dlygate4sd3_1
set block [ord::get_db_block]
set added 0
foreach port [get_ports {fire_data[*] phase_strobe[*]}] {
  set name [get_full_name $port]
  regsub -all {[\[\]]} $name _ flat
  set pad_pin [get_pins u_pad_[string trimright $flat _]/c2p]
  set before [hold_slack $port]
  set count 0
  while {[hold_slack $port] < $margin && $count < 8} {
    set net [get_nets -of_objects $pad_pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set x [[$driver_inst getBBox] xMin]
    set y [[$driver_inst getBBox] yMin]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $delay_cell -net $net -load_pins $pad_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name fire_hold_${flat}$count
    estimate_parasitics -placement
    incr count
    incr added
  }
  puts [format "fire_hold: %-16s %7.3f -> %7.3f ns with %d delay cells" $name $before [hold_slack $port] $count]
}
puts "fire_hold: $added delay cells added"

# legalize and connect the new cells
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
utl::info FLW 960 "Placement violations [check_placement -verbose]."
global_connect
estimate_parasitics -placement
report_worst_slack -min
write_db $::env(RESULTS_DIR)/4_cts.odb
