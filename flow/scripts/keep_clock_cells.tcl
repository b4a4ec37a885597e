# Clock cells kept through buffer removal

# keep the tx_clk buffer and its divider net
# The flow strips every buffer before placement, and this one carries the
# divided clock's definition. Mark the nets on both sides of it dont_touch,
# not the cell, because a dont_touch cell gets no supply connection. The
# resizer also aborts on a rebuffered divider net (an STA assertion during
# timing-driven placement), which the mark on tx_q prevents.
set tx_pad_net [get_nets -of_objects [get_pins u_pad_tx_clk/c2p]]
set tx_root_pin [get_pins -of_objects $tx_pad_net -filter "direction == output"]
set tx_buffer [get_cells -of_objects $tx_root_pin]
set tx_divider_net [get_nets -of_objects [get_pins -of_objects $tx_buffer -filter "direction == input"]]
set_dont_touch $tx_pad_net
set_dont_touch $tx_divider_net
puts "keep_clock_cells: dont_touch on nets [get_full_name $tx_divider_net] and [get_full_name $tx_pad_net]"

# keep each group gate's output buffer
# A group gate cannot drive its leaves itself, so each one drives a single
# sg13g2_buf_8 (u_drive) that buffer removal would otherwise take out. The net
# between them is marked, for the same reason as above; the clock tree stage
# lifts the mark.
set group_nets 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_buf_8" && [string match *u_drive [$inst getName]]} {
    [[$inst findITerm A] getNet] setDoNotTouch 1
    incr group_nets
  }
}
puts "keep_clock_cells: dont_touch on $group_nets group gate output nets"
