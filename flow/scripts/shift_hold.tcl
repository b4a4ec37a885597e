# Shift-mode hold repair

# load both corners with the shift constraints
# In shift the receiver and the scan inputs run on sys_clk through its whole
# tree, while rx_data has a minimum input delay of 0 at the pin, so these
# inputs need about 2.7 ns of hold delay at the slow corner that the func
# repair never sees.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
read_sdc $::env(CHINOOK_ROOT)/flow/sdc/chinook_shift.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -min

# bring the receiver's registers toward the mean of the clock pins
# The target leaves room for the later stages below sign-off's 1.5 ns.
source $::env(CHINOOK_ROOT)/flow/scripts/clock_leaves.tcl
source $::env(CHINOOK_ROOT)/flow/scripts/port_skew_proc.tcl
set ::leaf_pad_buffer sg13g2_buf_1
set ::leaf_pad_step 0.12
balance_rx_shift_skew $::env(RX_SHIFT_SKEW_TARGET)
estimate_parasitics -placement
report_worst_slack -min

# find the worst hold slack into one pin, over both corners
proc pin_hold_slack {pin} {
  set path_ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {[llength $path_ends] == 0} {
    return inf
  }
  return [sta::time_sta_ui [[lindex $path_ends 0] slack]]
}

# delay the receive FIFO's words at the parser's inputs
# In shift the FIFO's words are clocked through the test mux, about 1.7 ns
# ahead of the parser's registers at the slow corner. Left to repair_timing,
# the delay went into the word mux, which the read pointer's func setup paths
# share (up to six delay cells, 4 ns, on rd_bin to in_word). Delay cells at
# each parser input leave the mux alone.
set margin $::env(HOLD_SLACK_MARGIN)
set delay_cell sg13g2_dlygate4sd3_1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set added 0
set endpoints {}
foreach cell [get_cells {u_core.u_packet_parser.in_word* u_core.u_packet_parser.in_sop*}] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[string match */D [get_full_name $pin]]} {
      lappend endpoints $pin
    }
  }
}
if {[llength $endpoints] != 17} {
  utl::error FLW 981 "shift_hold: found [llength $endpoints] parser inputs, expected 17"
}
foreach pin $endpoints {
  set before [pin_hold_slack $pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set x [expr {double([[$inst getBBox] xMin]) / $dbu}]
  set y [expr {double([[$inst getBBox] yMin]) / $dbu}]
  set count 0
  while {[pin_hold_slack $pin] < $margin && $count < 6} {
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list $x $y] \
      -buffer_name fifo_hold_$added
    estimate_parasitics -placement
    incr count
    incr added
  }
  puts [format "shift_hold: %-46s %7.3f -> %7.3f ns with %d delay cells" \
    [get_full_name $pin] $before [pin_hold_slack $pin] $count]
}
puts "shift_hold: $added delay cells at the parser's inputs"

# repair the rest of hold
repair_timing -hold -hold_margin $margin -verbose

# legalize the delay cells
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
utl::info FLW 980 "Placement violations [check_placement -verbose]."
global_connect
estimate_parasitics -placement
report_worst_slack -min
write_db $::env(RESULTS_DIR)/4_cts.odb
