# Chinook-NCS layout settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# build the clock trees within the fanout limit
# The kit's Liberty limits every net to a fanout of 8, clock nets too. The
# cells of each level are named here, since the tree builder would otherwise
# take sg13g2_buf_16 for every level.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 200
CTS_LEAF_BUF ?= sg13g2_buf_4
CTS_TREE_BUF ?= sg13g2_buf_4
CTS_ROOT_BUF ?= sg13g2_buf_8
CTS_EXTRA_ARGS ?= -dont_use_dummy_load
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -buf_list {$(sort $(CTS_LEAF_BUF) $(CTS_TREE_BUF))} -root_buf $(CTS_ROOT_BUF) -sink_clustering_buffer $(CTS_LEAF_BUF) \
  $(CTS_EXTRA_ARGS)

# repair timing after the tree, with the port budgets read again
# The ORFS repair inside the tree step would time the ports against the ideal
# clocks, so it is skipped and post_cts.tcl repairs instead.
export SKIP_CTS_REPAIR_TIMING = 1
# Each root gate whose registers lie in more than one band is split by band
# before the tree builder runs (flow/scripts/band_split.tcl).
export PRE_CTS_TCL = $(CHINOOK_ROOT)/flow/scripts/pre_cts.tcl
export POST_CTS_TCL = $(CHINOOK_ROOT)/flow/scripts/post_cts.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
# Hold repair first keeps this much setup slack on every path it delays
# (specification, Timing closure): 0.85 ns is a tenth of the period, and the
# placement estimate reads setup about 0.05 ns better than sign-off.
export HOLD_SETUP_MARGIN = 0.9
# The fire port's hold is mended with placement parasitics, and a single-corner
# estimate from the global route read up to 0.5 ns less on phase_strobe at the
# fast corner, so it keeps a wider margin. Its setup has over 4 ns to spare.
export FIRE_HOLD_MARGIN = 0.3

# balance the fire port registers on the extracted tree
# Sign-off allows 0.5 ns from the mean of the 32 registers.
export PORT_SKEW_TARGET = 0.2
export RX_SHIFT_SKEW_TARGET = 1.1

# buffer nets longer than this in every repair after placement
export MAX_WIRE_UM = 600

# repair on the extraction scaled to sign-off's RC corners
export ECO_SETUP_MARGIN = 0.1

# leave room for sign-off's RC corners
# Sign-off extracts with 1.12 times the nominal capacitance at the slow corner.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# route globally with eased lower layers and repair antennas
# The ORFS repair after global routing takes no ratio margin, so it is left
# out and antennas.tcl repairs instead.
export PRE_GLOBAL_ROUTE_TCL = $(CHINOOK_ROOT)/flow/scripts/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(CHINOOK_ROOT)/flow/scripts/antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export SKIP_REPORT_METRICS = 1

# add decap before the detailed route, then plain fill
# Decap cells placed by the filler step after routing break Metal1 spacing on
# this kit, so FILL_CELLS holds fill cells only.
export PRE_DETAIL_ROUTE_TCL = $(CHINOOK_ROOT)/flow/scripts/decap.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
