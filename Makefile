FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PLATFORM_RESULTS = results/asap7

# The platform resets DONT_USE_CELLS, so the list goes on the engine's command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis maps to LVT alone. Repair may then move cells to SLVT, which keeps its share of the cells low.
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

# The flow's stages run one at a time even under a parallel make, since each reads the one before.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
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
TILE_ECO = build/rtf_tile/$(PLATFORM_RESULTS)/rtf_tile/eco
TILE_RTL = rtl/rtf_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/tile/*.sv)
TILE_SDC = constraints/rtf_tile.sdc constraints/rtf_tile_func.sdc constraints/rtf_tile_shift.sdc
TILE_CONFIG = flow/rtf_tile/config.mk
tile_section = sed -n '/^\# $(1)/,/^\# $(2)/p' $(TILE_CONFIG)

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

# The floorplan and placement read the configuration from its floorplan section up to the clock tree.
$(STAMPS)/tile_floorplan: flow/rtf_tile/floorplan.tcl flow/rtf_tile/pin_order.cfg \
		flow/rtf_tile/pdn.tcl flow/lib/scan_swap.tcl FORCE
	$(call stamp,$(call tile_section,FLOORPLAN,CLOCK TREE); echo '$(DONT_USE)')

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

# TILE CLOCK TREE, ROUTING AND GDS
.PHONY: tile_cts tile_grt tile_route tile_final tile_gds tile_eco
tile_cts: $(TILE)/4_cts.odb
tile_grt: $(TILE)/5_1_grt.odb
tile_route: $(TILE)/5_route.odb
tile_final: $(TILE)/6_final.odb
tile_gds: $(TILE)/6_final.gds
tile_eco: $(TILE_ECO)/6_final.gds

# Each stage from the clock tree on is stamped with its own section of the configuration and its hooks.

$(STAMPS)/tile_cts: flow/lib/cts.tcl flow/lib/post_cts.tcl constraints/rtf_tile_flow.sdc FORCE
	$(call stamp,$(call tile_section,TIMING REPAIR,ROUTING))

$(STAMPS)/tile_grt: FORCE
	$(call stamp,$(call tile_section,ROUTING,DETAILED ROUTING))

$(STAMPS)/tile_route: FORCE
	$(call stamp,$(call tile_section,DETAILED ROUTING,FINISHING))

$(STAMPS)/tile_final: FORCE
	$(call stamp,$(call tile_section,FINISHING,END))

$(TILE)/4_cts.odb: $(TILE)/3_place.odb $(STAMPS)/tile_cts
	$(call orfs,rtf_tile) do-4_1_cts do-4_cts

$(TILE)/5_1_grt.odb: $(TILE)/4_cts.odb $(STAMPS)/tile_grt
	$(call orfs,rtf_tile) do-5_1_grt

$(TILE)/5_route.odb: $(TILE)/5_1_grt.odb $(STAMPS)/tile_route
	$(call orfs,rtf_tile) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TILE)/6_final.odb: $(TILE)/5_route.odb $(STAMPS)/tile_final
	$(call orfs,rtf_tile) do-finish

$(TILE)/6_final.gds: $(TILE)/6_final.odb
	$(call orfs,rtf_tile) do-gds

# ECO
# The last setup and hold misses of a routed block are mended by flow/lib/eco.tcl on its database, in a
# flow variant of its own, which then goes through fill, the final report and the GDS. The tile's sign-off
# reads the main run (base). The top's sign-off reads the copy of the tile-input ECO's top (r12);
# TOP_VARIANT=r11 chooses that ECO's top itself, eco the ECO variant, whose script changes nothing where
# nothing is missed, and base the main run. The own checks and the hand-off follow.
TILE_VARIANT ?= base
TOP_VARIANT ?= r12
# Margins in the SDC's unit (ps on this kit). repair_timing times the nets that it adds without their
# extracted wires, which gave an input hop of the tile 3 ps more setup slack than the extraction did,
# and sign-off reads setup 1.4 ps below the extraction, so the ECO keeps 5 ps of it.
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 5
# Percent under the Liberty slew and capacitance limits. Top 22's routed ring nets read 7 to 9% over the
# slew limit at SS where the main run's estimate had them under; 10% leaves room for extraction.
ECO_SLEW_MARGIN ?= 10
eco_env = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN)

$(STAMPS)/tile_eco: flow/lib/eco.tcl FORCE
	$(call stamp,echo '$(eco_env)')

$(TILE_ECO)/5_route.odb: $(TILE)/5_route.odb $(TILE)/6_final.odb $(STAMPS)/tile_eco
	mkdir -p $(TILE_ECO)
	cp $(TILE)/5_route.odb $(TILE_ECO)/5_eco_in.odb
	cp $(TILE)/5_route.sdc $(TILE_ECO)/5_eco_in.sdc
	cp $(TILE)/6_final.spef $(TILE_ECO)/5_eco_in.spef
	$(eco_env) $(call orfs,rtf_tile) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

$(TILE_ECO)/6_final.odb: $(TILE_ECO)/5_route.odb $(STAMPS)/tile_final
	$(call orfs,rtf_tile) FLOW_VARIANT=eco do-finish

$(TILE_ECO)/6_final.gds: $(TILE_ECO)/6_final.odb
	$(call orfs,rtf_tile) FLOW_VARIANT=eco do-gds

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
# The views come from the routed tile. TILE_VIEW_STAGE=4_cts gives early ones from the clock tree.
TILE_VIEWS = build/rtf_tile/views
TILE_VIEWS_R11 = build/rtf_tile/views_r11
TILE_VIEW_STAGE ?= 6_final
VIEW_STEM = $(word 1,$(subst _, ,$(TILE_VIEW_STAGE)))_views
VIEW_SOURCE = $(TILE)

.PHONY: tile_views
tile_views: $(TILE_VIEWS)/rtf_tile.lef

$(TILE_VIEWS)/rtf_tile.lef: $(VIEW_SOURCE)/$(TILE_VIEW_STAGE).odb
	cp $(VIEW_SOURCE)/$(TILE_VIEW_STAGE).odb $(TILE)/$(VIEW_STEM).odb
	grep -v '^set_driving_cell' $(VIEW_SOURCE)/$(TILE_VIEW_STAGE).sdc > $(TILE)/$(VIEW_STEM).sdc
	if [ -f $(VIEW_SOURCE)/$(TILE_VIEW_STAGE).spef ]; then cp $(VIEW_SOURCE)/$(TILE_VIEW_STAGE).spef $(TILE)/$(VIEW_STEM).spef; fi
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

# The top reads the tile's abstract from synthesis on and its timing views from the clock tree on, each
# through a stamp of its content.
$(STAMPS)/tile_abstract: $(TILE_VIEWS)/rtf_tile.lef FORCE
	$(call stamp,true)

$(STAMPS)/tile_timing: $(TILE_VIEWS)/rtf_tile.lef FORCE
	$(call stamp,sha256sum $(TILE_VIEWS)/rtf_tile_slow.lib $(TILE_VIEWS)/rtf_tile_typical.lib $(TILE_VIEWS)/rtf_tile_fast.lib)

$(TOP)/1_synth.odb: $(TOP)/1_2_yosys.v $(TOP_SDC) $(STAMPS)/tile_abstract
	cp constraints/rtf_top_flow.sdc $(TOP)/1_2_yosys.sdc
	$(call orfs,rtf_top) do-1_synth

# Each top stage also depends on a stamp of its own sections of the configuration, as the tile's do. A
# stamp that is first made beside an existing result takes that result's date, so that adding the stamps
# reruns nothing; a later change of its content reruns the stage and those after it.
TOP_CONFIG = flow/rtf_top/config.mk
top_section = sed -n '/^\# $(1)/,/^\# $(2)/p' $(TOP_CONFIG)
define top_stamp
	@mkdir -p $(@D)
	@$(1) > $@.new
	@if [ ! -e $@ ] && [ -e $(2) ]; then mv $@.new $@; touch -r $(2) $@; \
	elif cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/top_floorplan: FORCE
	$(call top_stamp,$(call top_section,FLOORPLAN,TIMING REPAIR),$(TOP)/2_floorplan.odb)

$(STAMPS)/top_cts: FORCE
	$(call top_stamp,$(call top_section,TIMING REPAIR,ROUTING),$(TOP)/4_cts.odb)

$(STAMPS)/top_grt: FORCE
	$(call top_stamp,$(call top_section,ROUTING,DETAILED ROUTING),$(TOP)/5_1_grt.odb)

$(STAMPS)/top_route: FORCE
	$(call top_stamp,$(call top_section,DETAILED ROUTING,FINAL REPORT),$(TOP)/5_route.odb)

$(STAMPS)/top_final: FORCE
	$(call top_stamp,$(call top_section,FINAL REPORT,END),$(TOP)/6_final.odb)

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.odb $(STAMPS)/top_floorplan flow/rtf_top/outline.tcl flow/rtf_top/floorplan.tcl \
		flow/rtf_top/macros.tcl flow/rtf_top/pdn.tcl flow/rtf_top/post_pdn.tcl flow/lib/scan_swap.tcl
	$(call orfs,rtf_top) do-floorplan

$(TOP)/3_3_place_gp.odb: $(TOP)/2_floorplan.odb flow/rtf_top/corridors.tcl flow/rtf_top/scan.tcl flow/lib/scan.tcl
	$(call orfs,rtf_top) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP)/3_place.odb: $(TOP)/3_3_place_gp.odb flow/lib/place_repair.tcl
	$(call orfs,rtf_top) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# TOP CLOCK TREE, ROUTING AND GDS
.PHONY: top_cts top_grt top_route top_final top_gds
top_cts: $(TOP)/4_cts.odb
top_grt: $(TOP)/5_1_grt.odb
top_route: $(TOP)/5_route.odb
top_final: $(TOP)/6_final.odb
top_gds: $(TOP)/6_final.gds

$(TOP)/4_cts.odb: $(TOP)/3_place.odb flow/rtf_top/cts.tcl flow/rtf_top/post_cts.tcl $(STAMPS)/tile_timing $(STAMPS)/top_cts
	$(call orfs,rtf_top) do-4_1_cts do-4_cts

$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb flow/rtf_top/grt.tcl $(STAMPS)/top_grt
	$(call orfs,rtf_top) do-5_1_grt

$(TOP)/5_route.odb: $(TOP)/5_1_grt.odb flow/rtf_top/drt.tcl $(STAMPS)/top_route
	$(call orfs,rtf_top) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP)/6_final.odb: $(TOP)/5_route.odb flow/rtf_top/final_report.tcl $(STAMPS)/top_final
	$(call orfs,rtf_top) do-finish

$(TOP)/6_final.gds: $(TOP)/6_final.odb
	$(call orfs,rtf_top) do-gds

# The top's ECO variant, as the tile's (see ECO above).
TOP_ECO = build/rtf_top/$(PLATFORM_RESULTS)/rtf_top/eco
.PHONY: top_eco
top_eco: $(TOP_ECO)/6_final.gds

$(TOP_ECO)/5_route.odb: $(TOP)/5_route.odb $(TOP)/6_final.odb flow/lib/eco.tcl
	mkdir -p $(TOP_ECO)
	cp $(TOP)/5_route.odb $(TOP_ECO)/5_eco_in.odb
	cp $(TOP)/5_route.sdc $(TOP_ECO)/5_eco_in.sdc
	cp $(TOP)/6_final.spef $(TOP_ECO)/5_eco_in.spef
	$(eco_env) $(call orfs,rtf_top) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

$(TOP_ECO)/6_final.odb: $(TOP_ECO)/5_route.odb flow/rtf_top/final_report.tcl
	$(call orfs,rtf_top) FLOW_VARIANT=eco do-finish

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_final.odb
	$(call orfs,rtf_top) FLOW_VARIANT=eco do-gds

# TILE VIEWS OF RELEASE 1.1
# Written from the tile's sign-off run, whose database is not rebuilt for them, with Liberty limits on
# every pin, and compared with that run at every port at its own drive (at most 5 ps optimistic). Release
# 1.1's own scripts write and check them, taken from its commit, so that its top is rebuilt exactly.
RELEASE_11 = 65e4fe0
RELEASE_11_SCRIPTS = build/release_1.1
.PHONY: tile_views_r11
tile_views_r11: $(TILE_VIEWS_R11)/rtf_tile.lef

$(TILE_VIEWS_R11)/rtf_tile.lef: build/signoff/rtf_tile.done $(TILE_VIEWS)/rtf_tile.lef
	rm -rf $@ $(RELEASE_11_SCRIPTS)
	mkdir -p $(RELEASE_11_SCRIPTS)
	git archive $(RELEASE_11) scripts/tile_views scripts/tile_views.tcl scripts/tile_views.py scripts/tile_views_load.tcl \
	  scripts/model_check scripts/model_check.tcl scripts/model_check.py constraints/rtf_tile_func.sdc | tar -x -C $(RELEASE_11_SCRIPTS)
	ln -s $(CURDIR)/build $(RELEASE_11_SCRIPTS)/build
	cd $(RELEASE_11_SCRIPTS) && scripts/tile_views && scripts/model_check || { rm -f $(CURDIR)/$@; exit 1; }

# TILE VIEWS OF RELEASE 1.2
# Release 1.1's limits, with every check a table by the edges at the clock pin and the data pin, and
# every clock-to-output arc a table by the edge at the clock pin and the load. They are compared with the
# tile's sign-off at every port in both modes, at three data edges and two clock edges.
TILE_VIEWS_R12 = build/rtf_tile/views_r12
.PHONY: tile_views_r12
tile_views_r12: $(TILE_VIEWS_R12)/rtf_tile.lef

$(TILE_VIEWS_R12)/rtf_tile.lef: build/signoff/rtf_tile.done $(TILE_VIEWS)/rtf_tile.lef scripts/tile_views \
		scripts/tile_views.tcl scripts/tile_views_grid.tcl scripts/tile_views.py scripts/tile_views_load.tcl \
		scripts/model_check scripts/model_check.tcl scripts/model_check.py
	rm -f $@
	scripts/tile_views --jobs $(NUM_CORES)
	scripts/model_check --jobs $(NUM_CORES) && scripts/model_check --mode shift --jobs $(NUM_CORES) || { rm -f $@; exit 1; }

# TILE-INPUT ECO
# The ECO variant's final top gets repeaters on the nets whose slew at a tile input is over the limit that
# the tile's release-1.1 views give (flow/rtf_top/eco_slew.tcl), in a flow variant of its own (r11).
# Nothing before it changes, so the ECO variant is rebuilt as it was. REPEATER_SPACING is the longest step (um) between
# repeaters along the corridor, and a repeater that legalisation moves more than REPEATER_MAX_MOVE um from
# its point stops the stage.
TOP_R11 = build/rtf_top/$(PLATFORM_RESULTS)/rtf_top/r11
REPEATER_SPACING ?= 90
REPEATER_CELL ?= BUFx4_ASAP7_75t_L
REPEATER_MAX_MOVE ?= 10
r11_env = ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) REPEATER_SPACING=$(REPEATER_SPACING) REPEATER_CELL=$(REPEATER_CELL) \
	REPEATER_MAX_MOVE=$(REPEATER_MAX_MOVE) ECO_ROUNDS=$(ECO_ROUNDS)
orfs_r11 = $(call orfs,rtf_top) FLOW_VARIANT=r11 TILE_VIEWS=$(CURDIR)/$(TILE_VIEWS_R11)
.PHONY: top_r11
top_r11: $(TOP_R11)/6_final.gds

$(STAMPS)/top_r11: flow/rtf_top/eco_slew.tcl $(TILE_VIEWS_R11)/rtf_tile.lef FORCE
	$(call stamp,echo '$(r11_env)'; sha256sum $(TILE_VIEWS_R11)/rtf_tile_slow.lib $(TILE_VIEWS_R11)/rtf_tile_typical.lib \
	  $(TILE_VIEWS_R11)/rtf_tile_fast.lib)

# Each round starts from the one before and reroutes only what it changed. A round that leaves a tile
# input over its limit, because rerouting lengthened a neighbour, is followed by another, up to ECO_ROUNDS.
ECO_ROUNDS ?= 3
$(TOP_R11)/5_route.odb: $(TOP_ECO)/6_final.odb $(STAMPS)/top_r11
	mkdir -p $(TOP_R11)
	rm -f $(TOP_R11)/5_slew_status $@
	cp $(TOP_ECO)/6_final.odb $(TOP_R11)/5_slew_in.odb
	cp $(TOP_ECO)/6_final.sdc $(TOP_R11)/5_slew_in.sdc
	cp $(TOP_ECO)/6_final.spef $(TOP_R11)/5_slew_in.spef
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  $(r11_env) ECO_ROUND=$$round $(orfs_r11) run RUN_SCRIPT=$(CURDIR)/flow/rtf_top/eco_slew.tcl \
	    RUN_LOG_NAME_STEM=5_5_slew_$$round || exit 1; \
	  if grep -qx clean $(TOP_R11)/5_slew_status; then exit 0; fi; \
	  cp $(TOP_R11)/5_route.odb $(TOP_R11)/5_slew_in.odb; \
	  cp $(TOP_R11)/5_route.sdc $(TOP_R11)/5_slew_in.sdc; \
	  cp $(TOP_R11)/5_slew_out.spef $(TOP_R11)/5_slew_in.spef; \
	done; \
	echo "ECO: tile inputs still over their limit after $(ECO_ROUNDS) rounds" >&2; rm -f $@; exit 1

$(TOP_R11)/6_final.odb: $(TOP_R11)/5_route.odb flow/rtf_top/final_report.tcl
	$(orfs_r11) do-finish

$(TOP_R11)/6_final.gds: $(TOP_R11)/6_final.odb
	$(orfs_r11) do-gds

# TOP SIGNED OFF
# The tile-input ECO's final top, unchanged, in a variant of its own (r12), which is signed off through
# the tile's views of release 1.2 against a [frozen] table that starts from the ECO's final database.
TOP_R12 = build/rtf_top/$(PLATFORM_RESULTS)/rtf_top/r12
.PHONY: top_r12
top_r12: $(TOP_R12)/6_final.gds

$(TOP_R12)/6_final.odb: $(TOP_R11)/6_final.odb $(TOP_R11)/6_final.gds
	mkdir -p $(TOP_R12)
	for suffix in odb gds v def sdc spef; do cp $(TOP_R11)/6_final.$$suffix $(TOP_R12)/6_final.$$suffix || exit 1; done

$(TOP_R12)/6_final.gds: $(TOP_R12)/6_final.odb ;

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
# Two streams share NUM_CORES half and half: the top's synthesis with the verification runs, and the tile's
# flow. They are background jobs rather than make -j, because the flow's sub-makes would otherwise run their
# stage goals in parallel. The early top run needs both streams and comes last, so a tile stage that failed
# is tried once more there. It reads views of the placed tile, so that CI does not route it.
TEST_SHARE = $(shell expr $(NUM_CORES) / 2 \| 1)

test:
	mkdir -p build; \
	status=0; \
	$(MAKE) --keep-going NUM_CORES=$(TEST_SHARE) $(TOP_EARLY) tile_verify top_verify > build/test_verify.log 2>&1 & \
	verify=$$!; \
	$(MAKE) --keep-going NUM_CORES=$(TEST_SHARE) TILE_VIEW_STAGE=3_place ci tile_early $(TILE_VIEWS)/rtf_tile.lef || status=1; \
	wait $$verify || status=1; \
	cat build/test_verify.log; \
	$(MAKE) TILE_VIEW_STAGE=3_place top_early || status=1; \
	exit $$status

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

# SIGN-OFF
# Both levels are built to GDS, the tile is signed off before the top, whose levels check reads the tile's
# run, and the project's own checks follow. Every step runs, and any failure fails the target.
OWN_CHECKS = scan_shift scan_inputs four_state flat_timing skew layout_checks model_flat

.PHONY: signoff tile_signoff top_signoff own_checks $(OWN_CHECKS)
# The tile's sign-off runs beside the top's flow, which needs only the tile's views. The views of releases
# 1.1 and 1.2 are written from the tile's sign-off run, beside release 1.1's top (r11), which is built from
# release 1.0's, and release 1.2's top is a copy of it. The top's run and the own checks that read only the
# layouts then run side by side. Flat timing, skew and the views against flat timing read the two sign-off
# runs' netlists and parasitics, so they come last.
signoff:
	status=0; \
	$(MAKE) -j2 --keep-going --output-sync=target tile_signoff top_gds $(TOP_FINAL).gds $(TOP_SIGNOFF_VIEWS)/rtf_tile.lef || status=1; \
	$(MAKE) -j5 --keep-going --output-sync=target top_signoff scan_shift scan_inputs four_state layout_checks || status=1; \
	$(MAKE) -j2 --keep-going --output-sync=target flat_timing model_flat || status=1; \
	exit $$status

# The tile's run is not repeated while nothing that it reads has changed: the design's sources, benches,
# models, constraints and its own sign-off files, and the tile's netlist, database and GDS, all by content. A run
# that ends in SIGNOFF FAIL leaves no marker, so the next make runs it again.
TILE_SIGNOFF_READS = $(shell git ls-files rtl tests model designs constraints signoff/rtf_tile* signoff/pending 2>/dev/null) \
	$(TILE)/1_2_yosys.v $(TILE:base=$(TILE_VARIANT))/6_final.odb $(TILE:base=$(TILE_VARIANT))/6_final.gds
$(STAMPS)/tile_signoff: $(TILE_SIGNOFF_READS) FORCE
	$(call stamp,signoff --version; echo $(TILE_VARIANT))

build/signoff/rtf_tile.done: $(STAMPS)/tile_signoff
	rm -f $@
	$(SIGNOFF) signoff/rtf_tile.toml -D variant=$(TILE_VARIANT) --record
	touch $@

tile_signoff: build/signoff/rtf_tile.done

# Release 1.1's and 1.2's tops have configurations of their own with their [frozen] tables; release 1.0's
# variants are judged by signoff/rtf_top.toml.
TOP_SIGNOFF_CONFIG = $(if $(filter r11 r12,$(TOP_VARIANT)),signoff/rtf_top_$(TOP_VARIANT).toml,signoff/rtf_top.toml -D variant=$(TOP_VARIANT))
TOP_RUN = build/signoff/$(if $(filter r11 r12,$(TOP_VARIANT)),rtf_top_$(TOP_VARIANT),rtf_top)
TOP_SIGNOFF_VIEWS = $(if $(filter r12,$(TOP_VARIANT)),$(TILE_VIEWS_R12),$(if $(filter r11,$(TOP_VARIANT)),$(TILE_VIEWS_R11),$(TILE_VIEWS)))

top_signoff: $(TOP:base=$(TOP_VARIANT))/6_final.gds $(TILE)/6_final.gds $(TOP_SIGNOFF_VIEWS)/rtf_tile.lef
	$(SIGNOFF) $(TOP_SIGNOFF_CONFIG) --record

own_checks: $(OWN_CHECKS)

TOP_FINAL = $(TOP:base=$(TOP_VARIANT))/6_final
TILE_FINAL = $(TILE:base=$(TILE_VARIANT))/6_final
FINAL_NETLISTS = $(TOP_FINAL).v $(TILE_FINAL).v

# The finish stage writes each variant's netlist beside its database. Without this rule the own checks
# of a build from empty found no way to make the ECO variant's netlist, which the top's sign-off was
# still building beside them.
$(FINAL_NETLISTS): %.v: %.odb ;

scan_shift: $(FINAL_NETLISTS)
	scripts/scan_shift --top $(TOP_FINAL).v --tile $(TILE_FINAL).v

four_state: $(FINAL_NETLISTS)
	scripts/four_state --top $(TOP_FINAL).v --tile $(TILE_FINAL).v

# Proof of the top's functional-mode exception on the tiles' scan inputs.
scan_inputs: $(TILE_FINAL).odb
	SCAN_INPUTS_ODB=$< openroad -no_init -exit scripts/scan_inputs.tcl

# Flat timing and skew read each level's netlist and parasitics from its sign-off run, and prove the
# tile's scan inputs on the tile's sign-off layout. One set of RC rules serves both corners on this kit,
# so the slow corner's SPEF is read at both.
FLAT_FILES = --top-netlist $(TOP_RUN)/layout/final.v --top-spef $(TOP_RUN)/parasitics/SS.spef \
	--tile-netlist build/signoff/rtf_tile/layout/final.v --tile-spef build/signoff/rtf_tile/parasitics/SS.spef \
	--tile-layout build/signoff/rtf_tile/layout/final.odb

flat_timing:
	scripts/flat_timing $(FLAT_FILES)

skew: flat_timing

# Every tile pin's worst slack through the views against flat timing, from the same sign-off run. A flat
# session holds about 3 GB, so four run at once beside flat timing.
model_flat:
	scripts/model_flat --views $(TOP_SIGNOFF_VIEWS) --top-run $(TOP_RUN) --jobs 4

layout_checks: $(TILE_FINAL).odb $(TOP_FINAL).odb
	CHECK_BLOCK=rtf_tile CHECK_FINAL=$(TILE_FINAL).odb openroad -no_init -exit scripts/check_layout.tcl
	CHECK_BLOCK=rtf_top CHECK_FINAL=$(TOP_FINAL).odb openroad -no_init -exit scripts/check_layout.tcl

# Each own check is seen to fail once on a damaged copy of its input.
.PHONY: self_tests
self_tests: $(TILE)/3_place.odb $(TOP)/3_place.odb $(FINAL_NETLISTS) $(TILE_VIEWS_R11)/rtf_tile.lef
	scripts/scan_shift --self-test
	scripts/four_state --self-test
	! SCAN_INPUTS_SELF_TEST=1 openroad -no_init -exit scripts/scan_inputs.tcl
	scripts/flat_timing $(FLAT_FILES) --self-test
	CHECK_BLOCK=rtf_tile CHECK_SELF_TEST=1 openroad -no_init -exit scripts/check_layout.tcl
	CHECK_BLOCK=rtf_top CHECK_SELF_TEST=1 openroad -no_init -exit scripts/check_layout.tcl
	scripts/model_check --self-test
	scripts/model_check --self-test --mode shift
	scripts/model_flat --self-test --top-run build/signoff/rtf_top_r12
	$(HANDOFF_ENV) scripts/handoff --self-test

# PICTURE
# runs/top_place.png is written by this target from the placed top.
.PHONY: top_picture route_pictures
top_picture: $(TOP)/3_place.odb
	PICTURE_ODB=$< PICTURE_TEXT=build/rtf_top/outline.txt openroad -no_init -exit scripts/layout_outline.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/rtf_top/outline.txt runs/top_place.png

# runs/top_r11.png is written by this target from release 1.1's top, with its repeaters marked.
.PHONY: r11_picture
r11_picture: $(TOP_R11)/6_final.odb
	PICTURE_ODB=$< PICTURE_TEXT=build/rtf_top/outline_r11.txt openroad -no_init -exit scripts/layout_outline.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/rtf_top/outline_r11.txt runs/top_r11.png

# runs/tile_route.png and runs/top_route.png are written by this target from the routed layouts.
route_pictures: $(TILE)/6_final.gds $(TOP)/6_final.gds
	$(PYTHON_EXE) scripts/gds_picture.py $(TILE)/6_final.gds runs/tile_route.png 600
	$(PYTHON_EXE) scripts/gds_picture.py $(TOP)/6_final.gds runs/top_route.png 900

# HAND-OFF
# The views come from the databases that make signoff judged, so nothing is rebuilt for them: the script
# fails on a missing input and on any file whose hash differs from what the sign-off runs read.
HANDOFF_ENV = TILE_VARIANT=$(TILE_VARIANT) TOP_VARIANT=$(TOP_VARIANT) TILE_VIEWS=$(TOP_SIGNOFF_VIEWS) TOP_RUN=$(TOP_RUN)

.PHONY: handoff
handoff:
	$(HANDOFF_ENV) scripts/handoff
