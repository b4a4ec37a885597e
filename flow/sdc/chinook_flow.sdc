# Chinook-NCS, flow constraints

source flow/sdc/chinook_func.sdc

# limit the slew of every net for repair
# Liberty allows 2.5 ns at the slow corner, and repair stopped there: a net
# on the worst setup path of release 1.1 had 1.27 ns of slew and 1.04 ns of
# delay. The flow repairs every net to 1.0 ns, about an eighth of the period.
# The sign-off modes leave the limit out, because it would also hold the
# output pads' board side (about 2.26 ns at 8 pF, within its delay tables).
set_max_transition 1.0 [current_design]
