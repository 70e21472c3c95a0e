PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_DIR := $(PROJECT_DIR)/flow/rtf_top
export LIB_FLOW_DIR := $(PROJECT_DIR)/flow/lib
TILE_VIEWS ?= $(PROJECT_DIR)/build/rtf_tile/views
TILE_VIEW_DIR := $(abspath $(TILE_VIEWS))

export PLATFORM = asap7
export DESIGN_NAME = rtf_top
export DESIGN_NICKNAME = rtf_top

# SYNTHESIS
export VERILOG_FILES = $(PROJECT_DIR)/rtl/rtf_pkg.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/tile/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = rtf_tile
export SYNTH_CANONICALIZE_TCL = $(BLOCK_DIR)/synth_canonicalize.tcl
export SDC_FILE = $(PROJECT_DIR)/constraints/rtf_top_flow.sdc
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# FLOORPLAN
# An L: the leg at the upper left, the notch for the link block at the upper right, the tile array in
# the full-width band below it. outline.tcl sizes it from the tile abstract and the netlist's area.
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/outline.tcl
export TILE_CHANNEL = 5.0
export ARRAY_MARGIN = 4.0
export STRIP_HEIGHT = 6.0
export SWITCH_HEIGHT = 20.0
export LEG_UTILIZATION = 52
export TOP_CELL_GROWTH = 1.13               # placed over synthesized cell area, as measured
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(LIB_FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_DIR)/post_pdn.tcl
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/corridors.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/scan.tcl
export POST_DETAIL_PLACE_TCL = $(LIB_FLOW_DIR)/place_repair.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SRAM_CHANNEL = 8.0
export SRAM_EAST_SPACE = 20.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
# Repair leaves room on slew and load, because routing detours made six ring-node nets 30% longer than
# placement had estimated them.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(TILE_VIEW_DIR)/rtf_tile.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/rtf_tile/results/asap7/rtf_tile/base/6_final.gds

# TIMING REPAIR
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(TILE_VIEW_DIR)/rtf_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(TILE_VIEW_DIR)/rtf_tile_fast.lib
export SETUP_SLACK_MARGIN = 0
# A margin of 20 ps took 4,119 hold buffers after the tree, mostly on scan links, against 941 cells at
# 10 ps, so the SRAM inputs, which missed hold by 6.6 ps at FF in sign-off with 10 ps, get their own
# margin (SRAM_HOLD_MARGIN, post_cts.tcl).
export HOLD_SLACK_MARGIN = 10
export SRAM_HOLD_MARGIN = 25
export TNS_END_PERCENT = 100

# CLOCK TREE
export FLOW_SDC = $(PROJECT_DIR)/constraints/rtf_top_flow.sdc
export PRE_CTS_TCL = $(BLOCK_DIR)/cts.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export TILE_VIEW_DIR
# The register tree is aligned to the tiles' flops, and the core reset register is clocked early
# (post_cts.tcl, TILE LATENCY and EARLY CLOCK PINS). With an edge of 40 ps, flat timing put the top's
# registers 5.8 ps before the earliest tile flop at SS and 25.1 ps before it at FF in top 18 (skew 104.6
# ps at FF), but 14.0 ps after it at SS and 8.1 ps before it at FF in top 16, whose latest register, at the
# end of a long leaf wire, stood 2.7 ps before the latest tile flop at SS. Each delay buffer at the root
# moves the registers by about 23 ps at SS at the estimate (top 20), and by about 14 ps at FF if the
# tree keeps its FF to SS ratio of 0.60. One buffer more than with an edge of 40 puts
# both runs' registers inside the tiles' span at both corners (top 16 once its four late registers get
# drivers of their own, below); two, as an edge of 70 gave on top 18's placement (top 20), would push top 16's
# past the latest tile flop at SS.
export TILE_INSERTION_EDGE = 55
export EARLY_CLOCK_PINS = u_reset/core_rst_n*/CLK
export EARLY_CLOCK_LEVELS = 1
export EARLY_CLOCK_ADVANCE = 30
# A register clock pin over this slew at SS at the estimate, or later than this after the mean of its
# clock's registers, gets a driver of its own (post_cts.tcl, SHARP CLOCK EDGES).
export CLOCK_PIN_SLEW = 60
export CLOCK_PIN_LATE = 35
# At most this many register clock pins get a driver of their own; more stops the flow (post_cts.tcl).
export CLOCK_PIN_MAX = 8

# ROUTING
export MIN_CLK_ROUTING_LAYER = M4
# The tile-to-tile nets are drawn straight before global routing (grt.tcl). With the top's logic kept out
# of the west margin (corridors.tcl), the probe left no overflow on signal nets. Global routing still
# keeps going where it cannot clear the last overflow, so that detailed routing would show where the
# design is short of tracks.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/grt.tcl

# DETAILED ROUTING
export PRE_DETAIL_ROUTE_TCL = $(BLOCK_DIR)/drt.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# At most 21 passes (the value is the index of the last one), so that a route that does not converge
# still ends and shows its violations.
export DETAILED_ROUTE_END_ITERATION = 20

# FINAL REPORT
# The final report's drop analysis stops on cells that the channel trim cut off from the grid (PSM-0069,
# in the margins beside the column channels), so it is left to the sign-off's grid and ir checks.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final_report.tcl

# END
