FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PLATFORM_RESULTS = results/asap7

# The platform resets DONT_USE_CELLS, so the list goes on the engine's command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis maps to LVT alone. Repair may then move cells to SLVT, which keeps its share of the cells low.
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(if $(2),$(2),$(DONT_USE))"

.PHONY: all ci test tile top clean FORCE
all: tile

# BUILD FOLDER
# build may be a link into a cache that a new machine does not have yet.
$(shell if [ -L build ] && [ ! -e build ]; then mkdir -p "$$(readlink build)"; fi)

# STAMPS
# A stage depends on a stamp that holds the hashes of its sources and settings. The stamp is rewritten only
# when they change, so a stage reruns on new content and never on a file's date alone.
STAMPS = build/stamps
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# TILE
TILE = build/rtf_tile/$(PLATFORM_RESULTS)/rtf_tile/base
TILE_RTL = rtl/rtf_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/tile/*.sv)
TILE_SDC = $(wildcard constraints/rtf_tile*.sdc)
TILE_CONFIG = flow/rtf_tile/config.mk

.PHONY: tile_synth tile_floorplan tile_global_place tile_place tile_pin_order tile_checks
tile_synth: $(TILE)/1_synth.odb
tile_floorplan: $(TILE)/2_floorplan.odb
tile_global_place: $(TILE)/3_3_place_gp.odb
tile_place: $(TILE)/3_place.odb
tile: tile_place

tile_pin_order:
	mkdir -p build
	tclsh scripts/pin_order.tcl $(TILE_CONFIG) rtl/rtf_pkg.sv > build/pin_order.cfg
	mv build/pin_order.cfg flow/rtf_tile/pin_order.cfg

# Synthesis reads only the settings above the floorplan section of the configuration.
$(STAMPS)/tile_synth: $(TILE_RTL) FORCE
	$(call stamp,sed '/^# FLOORPLAN/q' $(TILE_CONFIG); echo '$(SYNTH_DONT_USE)')

$(STAMPS)/tile_sdc: $(TILE_SDC) FORCE
	$(call stamp,true)

$(STAMPS)/tile_floorplan: $(TILE_CONFIG) flow/rtf_tile/floorplan.tcl flow/rtf_tile/pin_order.cfg \
		flow/rtf_tile/pdn.tcl flow/lib/scan_swap.tcl FORCE
	$(call stamp,echo '$(DONT_USE)')

$(STAMPS)/tile_global_place: flow/rtf_tile/place.tcl flow/rtf_tile/scan.tcl flow/lib/scan.tcl FORCE
	$(call stamp,true)

$(STAMPS)/tile_place: flow/lib/place_repair.tcl FORCE
	$(call stamp,true)

$(TILE)/1_2_yosys.v: $(STAMPS)/tile_synth
	$(call orfs,rtf_tile,$(SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys

# The constraints reach the database through the synthesis copy, so a change to them only reloads the netlist.
$(TILE)/1_synth.odb: $(TILE)/1_2_yosys.v $(STAMPS)/tile_sdc
	cp constraints/rtf_tile.sdc $(TILE)/1_2_yosys.sdc
	$(call orfs,rtf_tile) do-1_synth

$(TILE)/2_floorplan.odb: $(TILE)/1_synth.odb $(STAMPS)/tile_floorplan
	$(call orfs,rtf_tile) do-floorplan

$(TILE)/3_3_place_gp.odb: $(TILE)/2_floorplan.odb $(STAMPS)/tile_global_place
	$(call orfs,rtf_tile) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TILE)/3_place.odb: $(TILE)/3_3_place_gp.odb $(STAMPS)/tile_place
	$(call orfs,rtf_tile) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# WORST PATHS
REPORT_STAGE ?= 3_place

.PHONY: tile_paths top_paths
tile_paths:
	$(call orfs,rtf_tile) run RUN_SCRIPT=$(CURDIR)/flow/lib/report_paths.tcl RUN_LOG_NAME_STEM=paths_$(REPORT_STAGE) \
	  REPORT_STAGE=$(REPORT_STAGE) REPORT_SDC=$(if $(filter 3_3_place_gp,$(REPORT_STAGE)),2_floorplan,$(REPORT_STAGE)).sdc

top_paths:
	$(call orfs,rtf_top) run RUN_SCRIPT=$(CURDIR)/flow/lib/report_paths.tcl RUN_LOG_NAME_STEM=paths_$(REPORT_STAGE) \
	  REPORT_STAGE=$(REPORT_STAGE) REPORT_SDC=$(if $(filter 3_3_place_gp,$(REPORT_STAGE)),2_floorplan,$(REPORT_STAGE)).sdc

# TILE VIEWS
# One session a corner, so that the fast view keeps the fast clock-to-output. The constraints lose their
# driving cells first, because write_timing_model would count the clock port's driver into every arc.
# The views come from the placed tile until the tile is routed (TILE_VIEW_STAGE=6_final).
TILE_VIEWS = build/rtf_tile/views
TILE_VIEW_STAGE ?= 3_place
VIEW_STEM = $(word 1,$(subst _, ,$(TILE_VIEW_STAGE)))_views

.PHONY: tile_views
tile_views: $(TILE_VIEWS)/rtf_tile.lef

$(TILE_VIEWS)/rtf_tile.lef: $(TILE)/$(TILE_VIEW_STAGE).odb
	cp $(TILE)/$(TILE_VIEW_STAGE).odb $(TILE)/$(VIEW_STEM).odb
	grep -v '^set_driving_cell' $(TILE)/$(TILE_VIEW_STAGE).sdc > $(TILE)/$(VIEW_STEM).sdc
	if [ -f $(TILE)/$(TILE_VIEW_STAGE).spef ]; then cp $(TILE)/$(TILE_VIEW_STAGE).spef $(TILE)/$(VIEW_STEM).spef; fi
	for corner in slow typical fast; do \
	  $(call orfs,rtf_tile) do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=$(VIEW_STEM) || exit 1; \
	done
	mkdir -p $(TILE_VIEWS)
	cp $(TILE)/rtf_tile.lef $(TILE)/rtf_tile_slow.lib $(TILE)/rtf_tile_typical.lib $(TILE)/rtf_tile_fast.lib $(TILE_VIEWS)/

# TOP
TOP = build/rtf_top/$(PLATFORM_RESULTS)/rtf_top/base
TOP_RTL = $(TILE_RTL) $(wildcard rtl/top/*.sv)
TOP_SDC = $(wildcard constraints/rtf_top*.sdc)

.PHONY: top_synth top_floorplan top_global_place top_place top_checks
top_synth: $(TOP)/1_synth.odb
top_floorplan: $(TOP)/2_floorplan.odb
top_global_place: $(TOP)/3_3_place_gp.odb
top_place: $(TOP)/3_place.odb
top: top_place

$(TOP)/1_2_yosys.v: $(TOP_RTL)
	$(call orfs,rtf_top,$(SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys

$(TOP)/1_synth.odb: $(TOP)/1_2_yosys.v $(TOP_SDC) $(TILE_VIEWS)/rtf_tile.lef
	cp constraints/rtf_top_flow.sdc $(TOP)/1_2_yosys.sdc
	$(call orfs,rtf_top) do-1_synth

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.odb flow/rtf_top/outline.tcl flow/rtf_top/floorplan.tcl \
		flow/rtf_top/macros.tcl flow/rtf_top/pdn.tcl flow/lib/scan_swap.tcl
	$(call orfs,rtf_top) do-floorplan

$(TOP)/3_3_place_gp.odb: $(TOP)/2_floorplan.odb flow/rtf_top/scan.tcl flow/lib/scan.tcl
	$(call orfs,rtf_top) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP)/3_place.odb: $(TOP)/3_3_place_gp.odb flow/lib/place_repair.tcl
	$(call orfs,rtf_top) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

top_checks: $(TOP)/3_place.odb
	CHECK_BLOCK=rtf_top CHECK_ODB=$< openroad -no_init -exit scripts/check_floorplan

# CHECKS
# Each mode's constraints are read on the placed tile, and every hard rule fails the target.
tile_checks: $(TILE)/3_3_place_gp.odb
	$(call orfs,rtf_tile) run RUN_SCRIPT=$(CURDIR)/flow/lib/check_grid.tcl RUN_LOG_NAME_STEM=check_grid \
	  CHECK_ODB=$(CURDIR)/$(TILE)/2_floorplan.odb
	for mode in rtf_tile:1 rtf_tile_func:1 rtf_tile_shift:0; do \
	  $(call orfs,rtf_tile) run RUN_SCRIPT=$(CURDIR)/flow/lib/checks.tcl RUN_LOG_NAME_STEM=checks_$${mode%:*} \
	    CHECK_ODB=$(CURDIR)/$< CHECK_SDC=constraints/$${mode%:*}.sdc CHECK_ENDPOINTS=$${mode#*:} || exit 1; \
	done
	CHECK_BLOCK=rtf_tile CHECK_ODB=$< openroad -no_init -exit scripts/check_floorplan

ci: tile_checks

# TESTS
# Every step runs even after another has failed, so that each failure shows, and any failure fails the target.
TILE_EARLY = $(TILE)/3_3_place_gp.odb
TOP_EARLY = $(TOP)/1_2_yosys.v
SIGNOFF = signoff run -j $(NUM_CORES)
VERIFY_CHECKS = lock,design,bench,coverage,mutants

.PHONY: tile_verify top_verify tile_early top_early
test:
	$(MAKE) --keep-going tile_verify top_verify ci tile_early top_early

tile_verify:
	$(SIGNOFF) signoff/rtf_tile.toml --only $(VERIFY_CHECKS) --out build/so_tile_ci

top_verify:
	$(SIGNOFF) signoff/rtf_top.toml --only $(VERIFY_CHECKS) --out build/so_top_ci

tile_early: $(TILE_EARLY)
	$(SIGNOFF) signoff/rtf_tile.toml --early $(TILE_EARLY) --out build/so_tile_early

# The top is timed with the tile's views, so they are built first.
top_early: $(TOP_EARLY) $(TILE_VIEWS)/rtf_tile.lef
	$(SIGNOFF) signoff/rtf_top.toml --early $(TOP_EARLY) --out build/so_top_early

clean:
	rm -rf build/rtf_tile build/rtf_top $(STAMPS)

# PICTURE
# runs/top_place.png is written by this target from the placed top.
top_picture: $(TOP)/3_place.odb
	PICTURE_ODB=$< PICTURE_TEXT=build/rtf_top/outline.txt openroad -no_init -exit scripts/layout_outline.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/rtf_top/outline.txt runs/top_place.png
