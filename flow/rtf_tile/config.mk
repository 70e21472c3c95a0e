PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_DIR := $(PROJECT_DIR)/flow/rtf_tile
export LIB_FLOW_DIR := $(PROJECT_DIR)/flow/lib

export PLATFORM = asap7
export DESIGN_NAME = rtf_tile
export DESIGN_NICKNAME = rtf_tile

# SYNTHESIS
export VERILOG_FILES = $(PROJECT_DIR)/rtl/rtf_pkg.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/tile/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/rtf_tile.sdc
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# FLOORPLAN
# Synthesis at 28 cells per tile gives 3,769 um2. The scan swap adds 309 um2 (4,235 flops, 0.073 each),
# the port buffers 78 um2 (1,067 BUFx2) and the taps 32 um2, so the core must hold 4,188 um2. At 58% that
# is 7,220 um2, which we round up to 315 rows by 1,577 sites (85.158 by 85.050 um, 7,243 um2).
export DIE_AREA = 0 0 87.210 87.210
export CORE_AREA = 1.026 1.080 86.184 86.130
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export PIN_ORDER_FILE = $(BLOCK_DIR)/pin_order.cfg
export POST_FLOORPLAN_TCL = $(LIB_FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export STRAP_PITCH = 5.4
export M5_STRAP_OFFSET = 0.300
export M6_STRAP_OFFSET = 0.513
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.66
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
# The placer starts from the seed with a high density penalty, so that spreading wins over wire length
# early. With the default penalty, row 0 of the 7-row grid drifted south of row 1.
export GLOBAL_PLACEMENT_ARGS = -skip_initial_place -init_density_penalty 0.01
export POST_DETAIL_PLACE_TCL = $(LIB_FLOW_DIR)/place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/scan.tcl


# TIMING REPAIR
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)
export SETUP_SLACK_MARGIN = 0
# Hold inside the tile read 4 to 6 ps worse in flat timing across the hierarchy than in the tile's own
# run, so the tile keeps 14 ps of hold margin.
export HOLD_SLACK_MARGIN = 14
export TNS_END_PERCENT = 100

# CLOCK TREE
export FLOW_SDC = $(PROJECT_DIR)/constraints/rtf_tile_flow.sdc
export PRE_CTS_TCL = $(LIB_FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(LIB_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree is built of SLVT buffers, and its clock gates are swapped to ICGx2 in SLVT before it is built
# (flow/lib/cts.tcl), with clusters of up to 30 registers over 60 um. On the placed tile (3_place.odb,
# probes at the tree stage with placement parasitics) that took the mean insertion at SS from 312 to
# 246 ps, the spread over clk's registers from 60 to 37 ps and the tree from 990 to 596 buffers.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 60
export CTS_CLOCK_GATE = ICGx2_ASAP7_75t_SL

# ROUTING
export MIN_CLK_ROUTING_LAYER = M4
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTING
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINISHING

# END
