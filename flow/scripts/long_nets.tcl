# Repair with a wire length limit

# buffer long nets as well as slew, capacitance and fanout misses
# The routes that detour around the SRAM rows came out up to twice as long as
# their placement estimate, which put single drivers over the 300 fF limit of
# every buffer size. A buffer at least every MAX_WIRE_UM keeps such nets in
# range whatever the detour.
proc repair_design_helper {} {
  puts "Perform buffer insertion and gate resizing, wires up to $::env(MAX_WIRE_UM) um..."
  set arguments [list -verbose -max_wire_length $::env(MAX_WIRE_UM)]
  if {[info exists ::env(CAP_MARGIN)] && $::env(CAP_MARGIN) ne ""} {
    lappend arguments -cap_margin $::env(CAP_MARGIN)
  }
  if {[info exists ::env(SLEW_MARGIN)] && $::env(SLEW_MARGIN) ne ""} {
    lappend arguments -slew_margin $::env(SLEW_MARGIN)
  }
  log_cmd repair_design {*}$arguments
}
