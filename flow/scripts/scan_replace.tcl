# Scan flops

# lift the dont_touch marks for the swap
# scan_replace leaves a flop on a dont_touch net alone, such as the tx_clk
# divider, so the marks are set again after it.
set kept {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept $net
    $net setDoNotTouch 0
  }
}

# swap every flop for its scan twin
# This must happen before the grid, since scan_replace crashes on this kit
# once the power grid exists. The chains are stitched after placement.
set flops_before [llength [get_cells -filter "ref_name =~ sg13g2_df*"]]
puts "scan_replace: $flops_before plain flops"
scan_replace
set flops_after [llength [get_cells -filter "ref_name =~ sg13g2_df*"]]
set scan_flops [llength [get_cells -filter "ref_name =~ sg13g2_sdf*"]]
puts "scan_replace: $scan_flops scan flops, $flops_after plain flops left"

# restore the marks
foreach net $kept {
  $net setDoNotTouch 1
}
