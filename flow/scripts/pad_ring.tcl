# Pad ring

# join the pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# make the pad rows inside the bond pads and the seal ring
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# place the west side, bottom to top
# rx_clk sits in the middle of the data pads, next to the receiver.
place_pads -row IO_WEST \
  u_pad_rx_data_0 u_pad_rx_data_1 u_pad_rx_data_2 u_pad_rx_data_3 \
  u_pad_rx_data_4 u_pad_rx_data_5 u_pad_vdd_w0 u_pad_rx_data_6 \
  u_pad_rx_data_7 u_pad_rx_clk u_pad_rx_valid u_pad_rx_data_8 \
  u_pad_rx_data_9 u_pad_vss_w0 u_pad_rx_data_10 u_pad_rx_data_11 \
  u_pad_rx_data_12 u_pad_rx_data_13 u_pad_rx_data_14 u_pad_rx_data_15

# place the north side, left to right
# fire_data continues from the east side around the north-east corner.
place_pads -row IO_NORTH \
  u_pad_iovdd_n0 u_pad_phase_strobe_7 u_pad_phase_strobe_6 u_pad_phase_strobe_5 \
  u_pad_phase_strobe_4 u_pad_vdd_n0 u_pad_iovss_n0 u_pad_fire_data_23 \
  u_pad_fire_data_22 u_pad_fire_data_21 u_pad_fire_data_20 u_pad_iovdd_n1 \
  u_pad_fire_data_19 u_pad_fire_data_18 u_pad_fire_data_17 u_pad_fire_data_16 \
  u_pad_vss_n0 u_pad_fire_data_15 u_pad_fire_data_14 u_pad_fire_data_13 \
  u_pad_fire_data_12 u_pad_iovss_n1

# place the east side, bottom to top
# tx_clk sits among the fire_data pads, so that its pad and theirs match.
place_pads -row IO_EAST \
  u_pad_phase_strobe_0 u_pad_phase_strobe_1 u_pad_phase_strobe_2 u_pad_phase_strobe_3 \
  u_pad_iovdd_e0 u_pad_fire_data_0 u_pad_fire_data_1 u_pad_fire_data_2 \
  u_pad_vdd_e0 u_pad_fire_data_3 u_pad_fire_data_4 u_pad_fire_data_5 \
  u_pad_tx_clk u_pad_fire_data_6 u_pad_fire_data_7 u_pad_fire_data_8 \
  u_pad_vss_e0 u_pad_fire_data_9 u_pad_fire_data_10 u_pad_fire_data_11 \
  u_pad_iovss_e0

# place the south side, left to right
# sys_clk and rst_n sit near the clock root, the static test pins east of it.
place_pads -row IO_SOUTH \
  u_pad_vdd_s0 u_pad_enc_a u_pad_enc_b u_pad_vss_s0 \
  u_pad_fault_n u_pad_iovdd_s0 u_pad_sys_clk u_pad_rst_n \
  u_pad_iovss_s0 u_pad_test_mode u_pad_vdd_s1 u_pad_scan_en \
  u_pad_mbist_en u_pad_vss_s1

# fill the corners and the gaps
place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
place_io_fill -row IO_NORTH {*}$io_fillers
place_io_fill -row IO_EAST {*}$io_fillers
place_io_fill -row IO_SOUTH {*}$io_fillers
place_io_fill -row IO_WEST {*}$io_fillers

connect_by_abutment

# add the bond pads outside the pad cells
set bondpad_y [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset "5.0 $bondpad_y"

remove_io_rows
