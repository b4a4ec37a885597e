# gcd block for the layout check tests

# CHINOOK_ROOT and GCD_SDC come from make_bad_inputs.py. The core is large
# and nearly empty, so that several spare groups and long rows appear.
export DESIGN_NAME = gcd
export DESIGN_NICKNAME = gcd
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(FLOW_HOME)/designs/src/gcd/gcd.v
export SDC_FILE = $(GCD_SDC)
export DIE_AREA = 0 0 640 640
export CORE_AREA = 20.16 18.90 620.16 619.92
export PLACE_DENSITY = 0.70
export TNS_END_PERCENT = 100
export CORNERS = slow fast
export SKIP_REPORT_METRICS = 1

# the project's hooks, and filler without decap
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export POST_GLOBAL_PLACE_TCL = $(CHINOOK_ROOT)/flow/scripts/spares.tcl
export PRE_DETAIL_ROUTE_TCL = $(CHINOOK_ROOT)/flow/scripts/decap.tcl
