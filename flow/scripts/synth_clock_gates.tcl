# Synthesis with clock gates on enabled registers

# Gate every group of enabled flops before the flops are mapped. The stock
# script is sourced unchanged, with dfflibmap wrapped, because it has no hook
# between flop legalization and mapping.
yosys -import
rename dfflibmap stock_dfflibmap
proc dfflibmap {args} {
  clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  stock_dfflibmap {*}$args
  connect_shift_enable
}

# Drive each new gate's SCE from the root gates' shift enable
# (test_mode & scan_en), so that scan shift pulses pass every gate (DR-6).
proc connect_shift_enable {} {
  set top $::env(DESIGN_NAME)
  set gates [tee -q -s result.string select -list $top/t:sg13g2_slgcp_1]
  set count 0
  yosys cd $top
  foreach gate [split [string trim $gates] "\n"] {
    set cell [join [lrange [split $gate /] 1 end] /]
    if {$cell == "" || [string match "*u_clock_reset*" $cell]} {
      continue
    }
    connect -port $cell SCE u_core.u_clock_reset.shift_enable
    incr count
  }
  yosys cd ..
  puts "synth_clock_gates: $count gates take SCE from the shift enable"
}

source $::env(SCRIPTS_DIR)/synth.tcl
