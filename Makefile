# Chinook-NCS build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_VARIANT ?= base
FLOW_ARGS ?=

WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/chinook/$(FLOW_VARIANT)
STAMPS := $(WORK_HOME)/stamps/$(FLOW_VARIANT)

# take the sources from design.json, unless a run names its own
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk CHINOOK_ROOT=$(CURDIR) \
  WORK_HOME=$(WORK_HOME) CHINOOK_VIEWS=$(VIEWS) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
  DESIGN_FILES="$(DESIGN_FILES)" $(FLOW_ARGS)

# copy the SRAM views for the flow
# The kit's Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, evidently in
# farads, which stops the resizer. The copies use 0.064 pF, the end of the
# pin's own load tables.
VIEWS := $(WORK_HOME)/views
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LIBS := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(VIEWS)/$(SRAM)_$(corner).lib)

$(VIEWS)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(VIEWS)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

STAMP = STAMP_SETTINGS="$(DESIGN_FILES) $(FLOW_ARGS)" flow/scripts/stamp.sh

# list each stage's inputs, the stamp of the stage before included
SDC_INPUTS := $(wildcard flow/sdc/*.sdc flow/sdc/*.tcl)
SYNTH_INPUTS = design.json $(DESIGN_FILES) $(SRAM_LIBS) flow/config.mk $(SDC_INPUTS)
FLOORPLAN_INPUTS = $(STAMPS)/synth flow/config.mk $(SDC_INPUTS) \
  $(addprefix flow/scripts/,pad_ring.tcl make_tracks.tcl fastroute.tcl keep_clock_cells.tcl \
    scan_replace.tcl macro_place.tcl cut_rows.tcl pdn.tcl)
GLOBAL_PLACE_INPUTS = $(STAMPS)/floorplan flow/config.mk
PLACE_INPUTS = $(STAMPS)/global_place flow/config.mk
CTS_INPUTS = $(STAMPS)/place flow/config.mk
ROUTE_INPUTS = $(STAMPS)/cts flow/config.mk flow/scripts/global_route_layers.tcl
FINAL_INPUTS = $(STAMPS)/route flow/config.mk

.PHONY: all synth floorplan global_place place cts route final
all: place

# run the flow stages
# A stage runs when the content of its inputs differs from its stamp.
synth: $(SRAM_LIBS)
	@if $(STAMP) check $(STAMPS)/synth $(SYNTH_INPUTS); then \
	  echo "synth: up to date"; \
	else \
	  echo "synth: running"; \
	  $(ORFS) clean_synth && $(ORFS) synth && \
	  $(STAMP) write $(STAMPS)/synth $(SYNTH_INPUTS); \
	fi

floorplan: synth
	@if $(STAMP) check $(STAMPS)/floorplan $(FLOORPLAN_INPUTS); then \
	  echo "floorplan: up to date"; \
	else \
	  echo "floorplan: running"; \
	  $(ORFS) do-floorplan && \
	  $(STAMP) write $(STAMPS)/floorplan $(FLOORPLAN_INPUTS); \
	fi

global_place: floorplan
	@if $(STAMP) check $(STAMPS)/global_place $(GLOBAL_PLACE_INPUTS); then \
	  echo "global_place: up to date"; \
	else \
	  echo "global_place: running"; \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp && \
	  $(STAMP) write $(STAMPS)/global_place $(GLOBAL_PLACE_INPUTS); \
	fi

place: global_place
	@if $(STAMP) check $(STAMPS)/place $(PLACE_INPUTS); then \
	  echo "place: up to date"; \
	else \
	  echo "place: running"; \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	  $(STAMP) write $(STAMPS)/place $(PLACE_INPUTS); \
	fi

cts: place
	@if $(STAMP) check $(STAMPS)/cts $(CTS_INPUTS); then \
	  echo "cts: up to date"; \
	else \
	  echo "cts: running"; \
	  $(ORFS) do-cts && \
	  $(STAMP) write $(STAMPS)/cts $(CTS_INPUTS); \
	fi

route: cts
	@if $(STAMP) check $(STAMPS)/route $(ROUTE_INPUTS); then \
	  echo "route: up to date"; \
	else \
	  echo "route: running"; \
	  $(ORFS) PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/global_route_layers.tcl do-route && \
	  $(STAMP) write $(STAMPS)/route $(ROUTE_INPUTS); \
	fi

final: route
	@if $(STAMP) check $(STAMPS)/final $(FINAL_INPUTS); then \
	  echo "final: up to date"; \
	else \
	  echo "final: running"; \
	  $(ORFS) do-finish && \
	  $(STAMP) write $(STAMPS)/final $(FINAL_INPUTS); \
	fi

# check the layout
# The floorplan check wants legal cell positions, so it reads the placement
# after legalization. The early sign-off reads the global placement.
PLACED_DB ?= $(RESULTS)/3_place.odb
GLOBAL_PLACED_DB ?= $(RESULTS)/3_3_place_gp.odb

.PHONY: check_floorplan signoff_early report_placement images
check_floorplan:
	CHINOOK_DB=$(PLACED_DB) openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
	  flow/scripts/check_floorplan.tcl

signoff_early:
	signoff run signoff/chinook.toml --early $(GLOBAL_PLACED_DB) --out build/signoff-early

report_placement:
	CHINOOK_DB=$(GLOBAL_PLACED_DB) CHINOOK_SDC=flow/sdc/chinook_func.sdc CHINOOK_VIEWS=$(VIEWS) \
	  FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads $(NUM_CORES) \
	  flow/scripts/report_placement.tcl | tee $(WORK_HOME)/report_placement_$(FLOW_VARIANT).txt

images:
	mkdir -p $(WORK_HOME)/images
	CHINOOK_DB=$(GLOBAL_PLACED_DB) CHINOOK_IMAGES=$(WORK_HOME)/images/$(FLOW_VARIANT) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/scripts/save_images.tcl

# gather the checks for CI
# Other checks join by adding their targets to CI_TARGETS.
CI_TARGETS += floorplan_ci
.PHONY: ci floorplan_ci
ci: $(CI_TARGETS)

floorplan_ci: place
	$(MAKE) --no-print-directory check_floorplan
	$(MAKE) --no-print-directory signoff_early

# count cells for each lane count
# Synthesize the same RTL with LANES = 6, 7 and 8 from copies of the package.
LANE_COUNTS = 6 7 8
.PHONY: lanes
lanes:
	@for lanes in $(LANE_COUNTS); do \
	  mkdir -p build/lanes; \
	  sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $$lanes;/" rtl/chinook_pkg.sv > build/lanes/chinook_pkg_$$lanes.sv; \
	  files=$$(echo "$(DESIGN_FILES)" | sed "s|rtl/chinook_pkg.sv|build/lanes/chinook_pkg_$$lanes.sv|"); \
	  echo "lanes: LANES = $$lanes"; \
	  $(MAKE) --no-print-directory synth FLOW_VARIANT=lanes$$lanes DESIGN_FILES="$$files" || exit 1; \
	done
	python3 flow/scripts/lane_counts.py $(LANE_COUNTS)

.PHONY: clean_flow
clean_flow:
	rm -rf $(WORK_HOME)
