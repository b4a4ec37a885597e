# Chinook-NCS flow settings

export DESIGN_NAME = chinook
export PLATFORM = ihp-sg13g2

# take the root and the sources from the Makefile
CHINOOK_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export CHINOOK_ROOT

# synthesize flat, mapped for delay
# ABC's area script is the one that maps for delay on this kit.
export VERILOG_FILES = $(foreach file,$(DESIGN_FILES),$(abspath $(CHINOOK_ROOT)/$(file)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export REMOVE_ABC_BUFFERS = 1

# no clock gates on groups of flops
# The plan's root gates stop every region between sheets. Gates on small
# groups of flops made the tree builder balance each gated net alone, which
# spread the register clock arrivals over 3 ns (runs/second_pass.rst).

# read the func constraints
# The SDC sources its common parts relative to the repository root, where
# signoff reads it too. Later hooks need the path after the flow has cleared
# SDC_FILE, so it is also kept under a name of its own.
export SDC_FILE = $(CHINOOK_ROOT)/flow/sdc/chinook_flow.sdc
export CHINOOK_SDC = $(SDC_FILE)

# keep ABC off the pad cells
# ABC would otherwise use input pads as buffers. The platform appends its own list.
export DONT_USE_CELLS = sg13g2_IOPad*

# load both corners, SRAM views included
# CHINOOK_VIEWS holds the Makefile's copies of the SRAM Liberty files.
sram = RM_IHPSG13_1P_512x64_c2_bm_bist
CHINOOK_VIEWS ?= $(CHINOOK_ROOT)/build/flow/views
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(sram).lef
export ADDITIONAL_SLOW_LIBS = $(CHINOOK_VIEWS)/$(sram)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(CHINOOK_VIEWS)/$(sram)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(CHINOOK_VIEWS)/$(sram)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(sram).gds
export LIB_FILES = $(SLOW_LIB_FILES)

# size the die and centre the core
# The core is snapped to the 0.48 um sites and 3.78 um rows, so that the
# routing tracks, which start at the die origin, line up with the cell pins.
# Keep DIE_SIDE 700 um above the core for the pad ring and the supply ring.
DIE_SIDE ?= 2600
CORE_WIDTH ?= 1900
CORE_HEIGHT ?= 1900
core_box := $(shell awk -v d=$(DIE_SIDE) -v w=$(CORE_WIDTH) -v h=$(CORE_HEIGHT) 'BEGIN { \
  sx = 0.48; sy = 3.78; \
  x0 = int((d - w) / 2 / sx + 0.5) * sx; y0 = int((d - h) / 2 / sy + 0.5) * sy; \
  x1 = x0 + int(w / sx + 0.5) * sx; y1 = y0 + int(h / sy + 0.5) * sy; \
  printf "%.2f %.2f %.2f %.2f", x0, y0, x1, y1 }')
export DIE_AREA = 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA = $(core_box)

# build the pad ring, tracks and scan flops
export FOOTPRINT_TCL = $(CHINOOK_ROOT)/flow/scripts/pad_ring.tcl
export MAKE_TRACKS = $(CHINOOK_ROOT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(CHINOOK_ROOT)/flow/scripts/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(CHINOOK_ROOT)/flow/scripts/keep_clock_cells.tcl
export POST_FLOORPLAN_TCL = $(CHINOOK_ROOT)/flow/scripts/scan_replace.tcl
export DONT_BUFFER_PORTS = 1

# place the SRAM rows and the grid
export MACRO_PLACEMENT_TCL = $(CHINOOK_ROOT)/flow/scripts/macro_place.tcl
export MACRO_HALO = 10
export MACRO_CHANNEL = 80
export PIN_EDGE_DEPTH = 30
export PIN_EDGE_DENSITY = 40
export TAPCELL_TCL = $(CHINOOK_ROOT)/flow/scripts/cut_rows.tcl
export PDN_TCL = $(CHINOOK_ROOT)/flow/scripts/pdn.tcl

# place for timing and routability
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# route on Metal2 to Metal5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# bound the utilization for the floorplan check
export UTILIZATION_RANGE = 47 57
