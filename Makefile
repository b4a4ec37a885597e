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

ORFS_COMMAND = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile CHINOOK_ROOT=$(CURDIR) \
  WORK_HOME=$(WORK_HOME) CHINOOK_VIEWS=$(VIEWS) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
  DESIGN_FILES="$(DESIGN_FILES)" $(FLOW_ARGS)
ORFS = $(ORFS_COMMAND) DESIGN_CONFIG=$(CURDIR)/flow/config.mk

# run the stages from the scan chains on with the layout settings
# flow/layout.mk includes flow/config.mk, so a change to the clock tree or the
# routing settings leaves synthesis and placement alone.
ORFS_LAYOUT = $(ORFS_COMMAND) DESIGN_CONFIG=$(CURDIR)/flow/layout.mk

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
# The ECO rounds' arguments are part of their stamps, so a changed argument
# alone runs its round again. The edit scripts are passed by absolute path,
# which the stamps leave out, so that a checkout at another path finds the
# rounds up to date.
ECO_STAMP = STAMP_SETTINGS="$(DESIGN_FILES) $(FLOW_ARGS) $(subst $(CURDIR)/,,$(ECO_ROUTE_ARGS))" flow/scripts/stamp.sh
ECO_FINAL_STAMP = STAMP_SETTINGS="$(DESIGN_FILES) $(FLOW_ARGS) $(subst $(CURDIR)/,,$(ECO_FINAL_ARGS))" flow/scripts/stamp.sh
FIX_STAMP = STAMP_SETTINGS="$(DESIGN_FILES) $(FLOW_ARGS) $(subst $(CURDIR)/,,$(FIX_ARGS))" flow/scripts/stamp.sh

# list each stage's inputs, the stamp of the stage before included
SDC_INPUTS := $(wildcard flow/sdc/*.sdc flow/sdc/*.tcl)
SYNTH_INPUTS = design.json $(DESIGN_FILES) $(SRAM_LIBS) flow/config.mk $(SDC_INPUTS)
FLOORPLAN_INPUTS = $(STAMPS)/synth flow/config.mk $(SDC_INPUTS) \
  $(addprefix flow/scripts/,pad_ring.tcl make_tracks.tcl fastroute.tcl keep_clock_cells.tcl \
    scan_replace.tcl macro_place.tcl cut_rows.tcl pdn.tcl)
GLOBAL_PLACE_INPUTS = $(STAMPS)/floorplan flow/config.mk
PLACE_INPUTS = $(STAMPS)/global_place flow/config.mk
LAYOUT_CONFIG = flow/config.mk flow/layout.mk
SCAN_INPUTS = $(STAMPS)/place $(LAYOUT_CONFIG) flow/scripts/scan_chains.tcl flow/scripts/spares.tcl \
  flow/scripts/long_nets.tcl
CTS_INPUTS = $(STAMPS)/scan $(LAYOUT_CONFIG) $(SDC_INPUTS) flow/scripts/post_cts.tcl flow/scripts/lockup_latches.tcl \
  flow/scripts/balance_gates.tcl flow/scripts/rebalance_gates.tcl flow/scripts/clock_leaves.tcl \
  flow/scripts/group_gates.tcl flow/scripts/band_split.tcl flow/scripts/pre_cts.tcl flow/scripts/long_nets.tcl \
  flow/scripts/fire_hold.tcl flow/scripts/shift_hold.tcl flow/scripts/port_skew_proc.tcl
GRT_INPUTS = $(STAMPS)/cts $(LAYOUT_CONFIG) flow/scripts/global_route_layers.tcl flow/scripts/antennas.tcl \
  flow/scripts/long_nets.tcl
ROUTE_INPUTS = $(STAMPS)/grt $(LAYOUT_CONFIG) flow/scripts/decap.tcl
ECO_INPUTS = $(STAMPS)/route $(LAYOUT_CONFIG) flow/scripts/eco_repair.tcl flow/scripts/decap.tcl flow/scripts/long_nets.tcl \
  flow/scripts/balance_gates.tcl flow/scripts/rebalance_gates.tcl flow/scripts/group_gates.tcl flow/scripts/clock_leaves.tcl \
  flow/scripts/scale_spef.py flow/scripts/port_skew_proc.tcl
FINAL_INPUTS = $(STAMPS)/eco $(LAYOUT_CONFIG)
GDS_INPUTS = $(STAMPS)/final $(LAYOUT_CONFIG) flow/scripts/seal_fill.sh flow/scripts/fill_tiles.py

.PHONY: all synth floorplan global_place place scan cts grt route eco final gds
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

# stitch the scan chains and add the spare groups
# The stage starts again from the legalized placement (3_5_place_dp.odb) and
# puts its result where the clock tree stage reads it.
scan: place
	@if $(STAMP) check $(STAMPS)/scan $(SCAN_INPUTS); then \
	  echo "scan: up to date"; \
	else \
	  echo "scan: running"; \
	  rm -f $(RESULTS)/3_6_scan.odb && \
	  $(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_chains.tcl RUN_LOG_NAME_STEM=3_6_scan && \
	  test -f $(RESULTS)/3_6_scan.odb && cp $(RESULTS)/3_6_scan.odb $(RESULTS)/3_place.odb && \
	  $(STAMP) write $(STAMPS)/scan $(SCAN_INPUTS); \
	fi

cts: scan
	@if $(STAMP) check $(STAMPS)/cts $(CTS_INPUTS); then \
	  echo "cts: up to date"; \
	else \
	  echo "cts: running"; \
	  $(ORFS_LAYOUT) do-4_1_cts && rm -f $(RESULTS)/4_cts.odb && \
	  $(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/fire_hold.tcl RUN_LOG_NAME_STEM=4_2_fire_hold && \
	  test -f $(RESULTS)/4_cts.odb && \
	  $(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/shift_hold.tcl RUN_LOG_NAME_STEM=4_3_shift_hold && \
	  $(STAMP) write $(STAMPS)/cts $(CTS_INPUTS); \
	fi

# route globally, then judge overflow and setup before the detailed route
grt: cts
	@if $(STAMP) check $(STAMPS)/grt $(GRT_INPUTS); then \
	  echo "grt: up to date"; \
	else \
	  echo "grt: running"; \
	  $(ORFS_LAYOUT) do-5_1_grt && \
	  $(STAMP) write $(STAMPS)/grt $(GRT_INPUTS); \
	fi

route: grt
	@if $(STAMP) check $(STAMPS)/route $(ROUTE_INPUTS); then \
	  echo "route: up to date"; \
	else \
	  echo "route: running"; \
	  $(ORFS_LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  $(STAMP) write $(STAMPS)/route $(ROUTE_INPUTS); \
	fi

# repair timing on the extracted wires and route the changes
# The stage starts again from the routed and filled database (5_3_fillcell.odb)
# and puts its result where the final stage reads it.
eco: route
	@if $(ECO_STAMP) check $(STAMPS)/eco $(ECO_INPUTS); then \
	  echo "eco: up to date"; \
	else \
	  echo "eco: running"; \
	  rm -f $(RESULTS)/5_4_eco.odb && \
	  $(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	    CHINOOK_ECO_STEP=extract $(ECO_ROUTE_ARGS) && \
	  $(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    CHINOOK_ECO_STEP=repair $(ECO_ROUTE_ARGS) && \
	  test -f $(RESULTS)/5_4_eco.odb && cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb && \
	  $(ECO_STAMP) write $(STAMPS)/eco $(ECO_INPUTS); \
	fi

# The clock is left alone here; the final ECO balances it on its extraction.
ECO_ROUTE_ARGS = BALANCE_STEP=0.11 BALANCE_TOLERANCE=10 CHINOOK_ECO_INPUT=5_3_fillcell.odb CHINOOK_ECO_SDC=5_1_grt.sdc CHINOOK_ECO_NAME=5_4_eco \
  CHINOOK_ECO_OUTPUT=5_4_eco.odb CHINOOK_ECO_EDITS= CHINOOK_ECO_DRIVERS=0 CHINOOK_ECO_ANTENNA_ROUNDS=1

final: eco
	@if $(STAMP) check $(STAMPS)/final $(FINAL_INPUTS); then \
	  echo "final: up to date"; \
	else \
	  echo "final: running"; \
	  $(ORFS_LAYOUT) do-finish && \
	  $(STAMP) write $(STAMPS)/final $(FINAL_INPUTS); \
	fi

# stream the GDS with the seal ring, then fill it
SEAL_RING := $(RESULTS)/sealring.gds
gds: final
	@if $(STAMP) check $(STAMPS)/gds $(GDS_INPUTS); then \
	  echo "gds: up to date"; \
	else \
	  echo "gds: running"; \
	  DIE_SIDE=$$(sed -n 's/^DIE_SIDE ?= *//p' flow/config.mk) && \
	  flow/scripts/seal_fill.sh seal $(SEAL_RING) $$DIE_SIDE && \
	  $(ORFS_LAYOUT) SEAL_GDS=$(SEAL_RING) do-gds && \
	  flow/scripts/seal_fill.sh fill $(RESULTS)/6_final.gds && \
	  $(STAMP) write $(STAMPS)/gds $(GDS_INPUTS); \
	fi

# mend the final layout by ECO in a variant of its own
# The round starts from the base variant's final database, makes the netlist
# edits of flow/scripts/eco_edits.tcl, repairs on the extraction at sign-off's
# RC corners and routes the changes. The eco variant is what sign-off reads.
ECO_VARIANT ?= eco
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/chinook/$(ECO_VARIANT)
ECO_STAMPS = $(WORK_HOME)/stamps/$(ECO_VARIANT)
ECO_FINAL_INPUTS = $(STAMPS)/final $(LAYOUT_CONFIG) flow/scripts/eco_repair.tcl flow/scripts/eco_edits.tcl flow/scripts/long_nets.tcl \
  flow/scripts/balance_gates.tcl flow/scripts/rebalance_gates.tcl flow/scripts/group_gates.tcl flow/scripts/clock_leaves.tcl \
  flow/scripts/eco_drivers.tcl flow/scripts/decap.tcl flow/scripts/scale_spef.py flow/scripts/port_skew_proc.tcl
ECO_GDS_INPUTS = $(ECO_STAMPS)/eco_final $(LAYOUT_CONFIG) flow/scripts/seal_fill.sh flow/scripts/fill_tiles.py
# The final ECO is the one round after routing that changes the clock tree.
# It sets the count of balance buffers behind each root gate again on the
# extraction, since the routed wires move the subtrees apart. One sg13g2_buf_2
# in the chain adds about 0.11 ns at the slow corner.
ECO_BALANCE_ARGS = BALANCE_STEP=0.11 BALANCE_TOLERANCE=0.06
# Clock drivers whose loads see more than 0.2 ns of slew on the extraction
# are sized up first (flow/scripts/eco_edits.tcl), and after the chains each
# tree's early leaves are padded to its 90th percentile.
# Every round routes the SRAM pins' nets again, so a driver whose SRAM input
# sees more than 0.536 ns of slew (90% of the SRAM's 0.5952 ns limit) is
# mended with the drivers that break a limit (flow/scripts/eco_drivers.tcl).
ECO_MACRO_ARGS = ECO_MACRO_PIN_SLEW=0.536
# The final ECO and the last round repair setup to 0.9 ns, the
# specification's 0.85 ns goal (Timing closure) with a little to spare, and
# their hold repair keeps that much too. The first ECO keeps 0.1 ns, so that
# hold repair there may still spend setup slack.
ECO_GOAL_ARGS = ECO_SETUP_MARGIN=0.9
ECO_FINAL_ARGS = $(ECO_GOAL_ARGS) $(ECO_BALANCE_ARGS) $(ECO_MACRO_ARGS) CLOCK_SLEW_LIMIT=0.2 ECO_LEAF_QUANTILE=0.9 CHINOOK_ECO_INPUT=5_9_final_in.odb CHINOOK_ECO_SDC=5_9_final_in.sdc CHINOOK_ECO_NAME=5_9_eco \
  CHINOOK_ECO_OUTPUT=6_1_fill.odb CHINOOK_ECO_EDITS=$(CURDIR)/flow/scripts/eco_edits.tcl CHINOOK_ECO_DRIVERS=1 \
  CHINOOK_ECO_ANTENNA_ROUNDS=3
ORFS_ECO = $(ORFS_LAYOUT) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco_final eco_gds
eco_final: final
	@if $(ECO_FINAL_STAMP) check $(ECO_STAMPS)/eco_final $(ECO_FINAL_INPUTS); then \
	  echo "eco_final: up to date"; \
	else \
	  echo "eco_final: running"; \
	  rm -rf $(ECO_RESULTS) $(WORK_HOME)/logs/ihp-sg13g2/chinook/$(ECO_VARIANT) \
	    $(WORK_HOME)/reports/ihp-sg13g2/chinook/$(ECO_VARIANT) $(ECO_STAMPS) && \
	  mkdir -p $(ECO_RESULTS) && \
	  cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_9_final_in.odb && \
	  cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_9_final_in.sdc && \
	  cp $(RESULTS)/4_1_scan_chains.tsv $(ECO_RESULTS)/4_1_scan_chains.tsv && \
	  cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(ECO_RESULTS)/ && \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=5_9_eco_extract \
	    CHINOOK_ECO_STEP=extract $(ECO_FINAL_ARGS) && \
	  $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=5_9_eco \
	    CHINOOK_ECO_STEP=repair $(ECO_FINAL_ARGS) && \
	  test -f $(ECO_RESULTS)/6_1_fill.odb && cp $(ECO_RESULTS)/5_9_final_in.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	  $(ORFS_ECO) do-6_report && \
	  $(ECO_FINAL_STAMP) write $(ECO_STAMPS)/eco_final $(ECO_FINAL_INPUTS); \
	fi

eco_gds: eco_final
	@if $(STAMP) check $(ECO_STAMPS)/gds $(ECO_GDS_INPUTS); then \
	  echo "eco_gds: up to date"; \
	else \
	  echo "eco_gds: running"; \
	  DIE_SIDE=$$(sed -n 's/^DIE_SIDE ?= *//p' flow/config.mk) && \
	  flow/scripts/seal_fill.sh seal $(ECO_RESULTS)/sealring.gds $$DIE_SIDE && \
	  $(ORFS_ECO) SEAL_GDS=$(ECO_RESULTS)/sealring.gds do-gds && \
	  flow/scripts/seal_fill.sh fill $(ECO_RESULTS)/6_final.gds && \
	  $(STAMP) write $(ECO_STAMPS)/gds $(ECO_GDS_INPUTS); \
	fi

# mend the last misses on the final ECO's own extraction
# The round reads the final ECO's database, not its GDS, so the final ECO's
# own GDS (eco_gds) is left to be made on request.
# The final ECO repairs on wires that it has just changed, whose parasitics are
# estimates. This round starts from its routed and filled result, repairs on
# its extraction with the balance left alone, and routes the changes.
FIX_VARIANT ?= $(ECO_VARIANT)fix
FIX_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/chinook/$(FIX_VARIANT)
FIX_STAMPS = $(WORK_HOME)/stamps/$(FIX_VARIANT)
FIX_INPUTS = $(ECO_STAMPS)/eco_final $(LAYOUT_CONFIG) flow/scripts/eco_repair.tcl flow/scripts/long_nets.tcl \
  flow/scripts/balance_gates.tcl flow/scripts/rebalance_gates.tcl flow/scripts/group_gates.tcl flow/scripts/clock_leaves.tcl \
  flow/scripts/decap.tcl flow/scripts/scale_spef.py flow/scripts/port_skew_proc.tcl flow/scripts/eco_drivers.tcl \
  flow/scripts/eco_fix_edits.tcl
FIX_GDS_INPUTS = $(FIX_STAMPS)/eco_fix $(LAYOUT_CONFIG) flow/scripts/seal_fill.sh flow/scripts/fill_tiles.py
# Drivers over a limit on the final ECO's extraction, or SRAM pins near
# theirs, are mended here too: the release 1.2 candidate's final ECO left
# u_align_ram1 A_DIN[58] at 0.599 ns, which this round then kept.
# The final ECO's own routing took 0.17 ns off the decider gate enable that
# its repair had left at 0.957 ns, so the last round repairs to the same 0.9 ns.
FIX_ARGS = $(ECO_GOAL_ARGS) BALANCE_STEP=0.11 BALANCE_TOLERANCE=10 $(ECO_MACRO_ARGS) CHINOOK_ECO_INPUT=5_9_final_in.odb CHINOOK_ECO_SDC=5_9_final_in.sdc \
  CHINOOK_ECO_NAME=5_9_fix CHINOOK_ECO_OUTPUT=6_1_fill.odb CHINOOK_ECO_EDITS=$(CURDIR)/flow/scripts/eco_fix_edits.tcl CHINOOK_ECO_DRIVERS=1 \
  CHINOOK_ECO_ANTENNA_ROUNDS=3
ORFS_FIX = $(ORFS_LAYOUT) FLOW_VARIANT=$(FIX_VARIANT)

.PHONY: eco_fix eco_fix_gds
eco_fix: eco_final
	@if $(FIX_STAMP) check $(FIX_STAMPS)/eco_fix $(FIX_INPUTS); then \
	  echo "eco_fix: up to date"; \
	else \
	  echo "eco_fix: running"; \
	  rm -rf $(FIX_RESULTS) $(WORK_HOME)/logs/ihp-sg13g2/chinook/$(FIX_VARIANT) \
	    $(WORK_HOME)/reports/ihp-sg13g2/chinook/$(FIX_VARIANT) $(FIX_STAMPS) && \
	  mkdir -p $(FIX_RESULTS) && \
	  cp $(ECO_RESULTS)/6_final.odb $(FIX_RESULTS)/5_9_final_in.odb && \
	  cp $(ECO_RESULTS)/6_1_fill.sdc $(FIX_RESULTS)/5_9_final_in.sdc && \
	  cp $(ECO_RESULTS)/6_scan_chains.tsv $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.sdc $(FIX_RESULTS)/ && \
	  $(ORFS_FIX) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=5_9_fix_extract \
	    CHINOOK_ECO_STEP=extract $(FIX_ARGS) && \
	  $(ORFS_FIX) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl RUN_LOG_NAME_STEM=5_9_fix \
	    CHINOOK_ECO_STEP=repair $(FIX_ARGS) && \
	  test -f $(FIX_RESULTS)/6_1_fill.odb && cp $(FIX_RESULTS)/5_9_final_in.sdc $(FIX_RESULTS)/6_1_fill.sdc && \
	  $(ORFS_FIX) do-6_report && \
	  $(FIX_STAMP) write $(FIX_STAMPS)/eco_fix $(FIX_INPUTS); \
	fi

eco_fix_gds: eco_fix
	@if $(STAMP) check $(FIX_STAMPS)/gds $(FIX_GDS_INPUTS); then \
	  echo "eco_fix_gds: up to date"; \
	else \
	  echo "eco_fix_gds: running"; \
	  DIE_SIDE=$$(sed -n 's/^DIE_SIDE ?= *//p' flow/config.mk) && \
	  flow/scripts/seal_fill.sh seal $(FIX_RESULTS)/sealring.gds $$DIE_SIDE && \
	  $(ORFS_FIX) SEAL_GDS=$(FIX_RESULTS)/sealring.gds do-gds && \
	  flow/scripts/seal_fill.sh fill $(FIX_RESULTS)/6_final.gds && \
	  $(STAMP) write $(FIX_STAMPS)/gds $(FIX_GDS_INPUTS); \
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

# draw the routed chip
.PHONY: images_final
images_final:
	mkdir -p $(WORK_HOME)/images
	CHINOOK_DB=$(FINAL_DB) CHINOOK_IMAGES=$(WORK_HOME)/images/$(ECO_VARIANT)_final CHINOOK_ROUTED=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/scripts/save_images.tcl

# time one stage at each corner, one corner a session
# Without a SPEF the parasitics come from the global route where a guide file
# is given, else from the placement.
REPORT_DB ?= $(RESULTS)/4_cts.odb
REPORT_SPEF ?=
REPORT_GUIDES ?=
REPORT_CORNERS ?= slow fast
.PHONY: report_corners
report_corners:
	@for corner in $(REPORT_CORNERS); do \
	  echo "report_corners: $$corner"; \
	  CHINOOK_CORNER=$$corner CHINOOK_DB=$(REPORT_DB) CHINOOK_SDC=flow/sdc/chinook_func.sdc \
	    CHINOOK_SPEF=$(REPORT_SPEF) CHINOOK_GUIDES=$(REPORT_GUIDES) CHINOOK_VIEWS=$(VIEWS) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/scripts/report_corner.tcl \
	    > $(WORK_HOME)/report_$(FLOW_VARIANT)_$$corner.txt 2>&1 || exit 1; \
	  grep -A1 -E "^(wns|tns) " $(WORK_HOME)/report_$(FLOW_VARIANT)_$$corner.txt; \
	done

# sign off the final database and GDS, then run the own checks
SIGNOFF_OUT = build/signoff/chinook
SIGNOFF_ARGS ?=
FINAL_RESULTS = $(FIX_RESULTS)
FINAL_DB = $(FINAL_RESULTS)/6_final.odb
FINAL_GDS = $(FINAL_RESULTS)/6_final.gds
ODB_PYTHON = openroad -python -no_init -no_splash -exit
.PHONY: signoff own_checks
signoff: eco_fix_gds
	@status=0; \
	signoff run signoff/chinook.toml -D variant=$(FIX_VARIANT) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own_checks || status=1; \
	exit $$status

# time every mode and corner with the GDS fill extracted
# OpenRCX passes over fill in the database, so the fill goes on a grounded net
# in a copy of the database, and sign-off's own timing is left as it is.
.PHONY: fill_timing
fill_timing: eco_fix_gds
	FLOW_HOME=$(FLOW_HOME) python3 flow/scripts/fill_timing.py --compare --jobs 4 --views $(VIEWS) \
	  --db $(FINAL_DB) --gds $(FINAL_GDS) --out build/fill_timing/$(FIX_VARIANT)

own_checks:
	@failed=0; \
	echo "own_checks: utilization"; \
	$(ODB_PYTHON) flow/checks/utilization.py $(FINAL_DB) $$(sed -n 's/^export UTILIZATION_RANGE = //p' flow/config.mk) || failed=$$((failed + 1)); \
	echo "own_checks: decap gaps"; \
	$(ODB_PYTHON) flow/checks/decap_gaps.py $(FINAL_DB) 5 || failed=$$((failed + 1)); \
	echo "own_checks: spare distance"; \
	$(ODB_PYTHON) flow/checks/spare_distance.py $(FINAL_DB) 200 || failed=$$((failed + 1)); \
	echo "own_checks: TopMetal2 spacing"; \
	python3 flow/checks/tm2_spacing.py $(FINAL_GDS) || failed=$$((failed + 1)); \
	echo "own_checks: idle power"; \
	python3 flow/checks/idle_power.py --signoff $(SIGNOFF_OUT) --db $(FINAL_DB) --netlist $(FINAL_RESULTS)/6_final.v \
	  --spef $(FINAL_RESULTS)/6_final.spef || failed=$$((failed + 1)); \
	echo "own_checks: signal layers"; \
	$(ODB_PYTHON) flow/checks/signal_layers.py $(FINAL_DB) || failed=$$((failed + 1)); \
	echo "own_checks: clock arrivals"; \
	python3 flow/checks/clock_arrivals.py --db $(FINAL_DB) --parasitics $(SIGNOFF_OUT)/parasitics \
	  --views $(VIEWS) || failed=$$((failed + 1)); \
	echo "own_checks: delay cells on the worst setup paths"; \
	python3 flow/checks/hold_on_setup.py --db $(FINAL_DB) --spef $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef \
	  --views $(VIEWS) --work build/checks/hold_on_setup --out build/checks/hold_on_setup/summary.txt || failed=$$((failed + 1)); \
	echo "own_checks: scan shift"; \
	$(MAKE) --no-print-directory scan_shift || failed=$$((failed + 1)); \
	echo "own_checks: four-state"; \
	$(MAKE) --no-print-directory four_state || failed=$$((failed + 1)); \
	echo "own_checks: memory BIST"; \
	$(MAKE) --no-print-directory mbist_netlist || failed=$$((failed + 1)); \
	echo "own_checks: timing with fill"; \
	FLOW_HOME=$(FLOW_HOME) python3 flow/scripts/fill_timing.py --jobs 4 --views $(VIEWS) --db $(FINAL_DB) \
	  --gds $(FINAL_GDS) --out build/fill_timing/$(FIX_VARIANT) || failed=$$((failed + 1)); \
	echo "own_checks: pad list"; \
	$(ODB_PYTHON) flow/scripts/pad_list.py --db $(FINAL_DB) --check doc/pads.rst || failed=$$((failed + 1)); \
	echo "own_checks: $$failed failed"; \
	test $$failed -eq 0

# simulate the final netlist
# The chain table is the final ECO's, which drops the lockup latches that the
# built tree made needless and moves the chain ends.
.PHONY: scan_shift four_state netlist_bad_inputs pad_list_bad_inputs checks_bad_inputs mbist_netlist mbist_bad_inputs \
  sram_read_bad_inputs
scan_shift:
	python3 tests/netlist/scan_shift.py --netlist $(FINAL_RESULTS)/6_final.v --chains $(FINAL_RESULTS)/6_scan_chains.tsv

four_state:
	python3 tests/netlist/four_state.py --netlist $(FINAL_RESULTS)/6_final.v

mbist_netlist:
	python3 tests/netlist/mbist.py --netlist $(FINAL_RESULTS)/6_final.v

mbist_bad_inputs:
	bash tests/checks/spoil_mbist.sh $(FINAL_RESULTS)/6_final.v

# run the SRAM read bench on spoiled copies of the wrapper and the gate
sram_read_bad_inputs:
	bash tests/checks/spoil_sram_read.sh build/checks/sram_read

checks_bad_inputs:
	bash tests/checks/run_bad_inputs.sh $(FINAL_RESULTS) $(SIGNOFF_OUT)

pad_list_bad_inputs:
	bash tests/checks/pad_list_bad_inputs.sh $(FINAL_DB)

netlist_bad_inputs:
	bash tests/checks/netlist_bad_inputs.sh $(FINAL_RESULTS)/6_final.v $(FINAL_RESULTS)/6_scan_chains.tsv

# write the hand-off views
# GDS, LVS netlist, LEF, netlist, SPEF and a Liberty model for each corner and
# an SDC for each mode, from the final database and its sign-off run, which
# views.sh checks by the files' hashes.
.PHONY: views check_views
views: eco_fix_gds
	FLOW_HOME=$(FLOW_HOME) CHINOOK_VIEWS=$(VIEWS) NUM_CORES=$(NUM_CORES) \
	  flow/scripts/views.sh $(FINAL_RESULTS) $(SIGNOFF_OUT) build/views/$(FIX_VARIANT)

check_views:
	python3 flow/scripts/check_views.py build/views/$(FIX_VARIANT)

# gather the checks for CI
# Other checks join by adding their targets to CI_TARGETS.
CI_TARGETS += function_ci floorplan_ci
.PHONY: ci floorplan_ci
ci: $(CI_TARGETS)

# check the RTL and the bench with the sign-off command
# Lock, design description, the twelve bench runs, coverage and mutants.
.PHONY: function_ci model-test cases cases-check
function_ci: model-test cases-check unit formal compare
	signoff run signoff/chinook.toml --only lock,design,bench,coverage,mutants --out build/signoff-function

# run the unit benches of single units
.PHONY: unit formal compare compare_spoils
unit:
	sh tests/unit/run_unit.sh

# compare the RTL with release 1.1's on every run of the bench
# The release's RTL comes from git (commit 47319ca), so the checkout needs its
# history. The spoils show that a wrong or merged group enable is caught.
compare:
	python3 tests/compare/run_compare.py --out build/compare

compare_spoils:
	python3 tests/compare/spoil_compare.py --full --out build/compare_spoils

# prove the mutant and reset properties
formal:
	bash tests/formal/run_formal.sh

model-test:
	python3 model/chinook_model.py selftest

cases:
	python3 model/chinook_model.py cases tests/cases

# The committed cases must be what the model writes now.
cases-check:
	rm -rf build/cases-check
	python3 model/chinook_model.py cases build/cases-check
	diff -r build/cases-check tests/cases

floorplan_ci: place
	$(MAKE) --no-print-directory check_floorplan
	$(MAKE) --no-print-directory check_supply
	$(MAKE) --no-print-directory signoff_early

# check supply pins, grids and macros on the legalized placement
.PHONY: check_supply
check_supply:
	CHINOOK_DB=$(RESULTS)/3_5_place_dp.odb openroad -no_init -no_splash -exit flow/scripts/check_supply.tcl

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
