# Band tile caprx_tile on ASAP7, settings for OpenROAD-flow-scripts

# The platform overwrites DONT_USE_CELLS, so level.mk passes it on the command
# line. Note that level.mk reads every comment of one or two words below as a
# section name, and it reruns a stage when that stage's section changes.

TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT := $(abspath $(TILE_FLOW_DIR)/../..)

export DESIGN_NAME = caprx_tile
export DESIGN_NICKNAME = caprx_tile
export PLATFORM = asap7

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TILE_ROOT)/constraints/caprx_tile/flow.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Floorplan
export CORE_UTILIZATION = 58
# Height over width of the planned 98 x 72 um outline
export CORE_ASPECT_RATIO = 0.735
export CORE_MARGIN = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Placement
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(TILE_FLOW_DIR)/timing_repair.tcl
# Legalization took 6 ps from a repair to zero slack, so setup is repaired to 10 ps.
export TILE_SETUP_MARGIN = 10
export TILE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# Clock tree
# The tree builder treats the clock gates like macros. Clusters of two
# within 20 um keep each gate's branch short, so that the gated registers
# land within a few ps of each other.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -macro_clustering_size 2 -macro_clustering_max_diameter 20
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/clock_tree_pre.tcl
export POST_CTS_TCL = $(TILE_FLOW_DIR)/clock_tree.tcl
# The stock repair after the tree would run on the placement's port budgets,
# so clock_tree.tcl reads the SDC again and repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_SDC_PATH = $(TILE_ROOT)/constraints/caprx_tile/flow.sdc
export TILE_CTS_SETUP_MARGIN = 10
export TILE_CTS_HOLD_MARGIN = 15

# Global route
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/global_route.tcl
export TILE_GRT_SETUP_MARGIN = 5
export TILE_GRT_HOLD_MARGIN = 15
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Routed repair
# Detailed routing cost up to 18 ps of setup against the global route's
# estimate. The ECO on the routed tile swaps logic cells of the failing
# paths to SLVT until every path has this margin.
export TILE_ECO_SETUP_MARGIN = 5

# Views
export ABSTRACT_SOURCE = 6_final
