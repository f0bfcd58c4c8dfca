# Almandine-CAPRX top level on ASAP7, for OpenROAD-flow-scripts

CAPRX_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CAPRX_ROOT ?= $(abspath $(CAPRX_FLOW)/../..)

export DESIGN_NAME = caprx
export DESIGN_NICKNAME = caprx
export PLATFORM = asap7

# Hardened tile views, from the tile's abstract
CAPRX_TILE_VIEWS ?= $(CAPRX_ROOT)/build/caprx_tile/views
export CAPRX_TILE_LEF ?= $(CAPRX_TILE_VIEWS)/caprx_tile.lef
export CAPRX_TILE_SLOW_LIB ?= $(CAPRX_TILE_VIEWS)/caprx_tile_slow.lib
export CAPRX_TILE_FAST_LIB ?= $(CAPRX_TILE_VIEWS)/caprx_tile_fast.lib

export ADDITIONAL_LEFS = $(CAPRX_TILE_LEF)
export ADDITIONAL_LIBS = $(CAPRX_TILE_SLOW_LIB)

# Synthesis
# The tile's RTL stays out: slang takes caprx_tile from its Liberty view as a
# black box. level.mk passes the exact list of the top's files.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(filter-out %/caprx_tile.sv %/caprx_tile_%.sv,$(wildcard $(CAPRX_ROOT)/rtl/*.sv))
export SDC_FILE = $(CAPRX_ROOT)/constraints/caprx/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT
export ADDER_MAP_FILE =

# Floorplan
# The die follows the tile outline: four lane columns by three band rows,
# with channels between tiles and strips around the array.
export TILE_CHANNEL = 10
export STRIP_SOUTH = 16
export STRIP_NORTH = 16
export STRIP_WEST = 14
export STRIP_EAST = 20
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export PRE_FLOORPLAN_TCL = $(CAPRX_FLOW)/die_area.tcl
export FOOTPRINT_TCL = $(CAPRX_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(CAPRX_FLOW)/tile_blockages.tcl
export TAPCELL_TCL = $(CAPRX_FLOW)/taps.tcl
export PDN_TCL = $(CAPRX_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PRE_GLOBAL_PLACE_TCL = $(CAPRX_FLOW)/pre_global_place.tcl
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(CAPRX_FLOW)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(CAPRX_FLOW)/pre_detail_place.tcl
export PLACE_DENSITY = 0.55

# Timing-driven global placement, without the stock buffer removal that
# would also take out the port buffers (pre_global_place.tcl removes the
# synthesis buffers itself)
export GPL_TIMING_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS = -timing_driven
export GPL_ROUTABILITY_DRIVEN = 1

# Timing corners for repair, with the tile's views at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CAPRX_TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CAPRX_TILE_FAST_LIB)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TOP_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
