# Almandine-CAPRX top level on ASAP7, for OpenROAD-flow-scripts

CAPRX_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CAPRX_ROOT ?= $(abspath $(CAPRX_FLOW)/../..)

export DESIGN_NAME = caprx
export DESIGN_NICKNAME = caprx
export PLATFORM = asap7

# Hardened tile views, from the tile's abstract, and its layout
CAPRX_TILE_VIEWS ?= $(CAPRX_ROOT)/build/caprx_tile/views
export CAPRX_TILE_LEF ?= $(CAPRX_TILE_VIEWS)/caprx_tile.lef
export CAPRX_TILE_SLOW_LIB ?= $(CAPRX_TILE_VIEWS)/caprx_tile_slow.lib
export CAPRX_TILE_FAST_LIB ?= $(CAPRX_TILE_VIEWS)/caprx_tile_fast.lib
export CAPRX_TILE_GDS ?= $(CAPRX_ROOT)/build/caprx_tile/results/asap7/caprx_tile/eco/6_final.gds

export ADDITIONAL_LEFS = $(CAPRX_TILE_LEF)
export ADDITIONAL_LIBS = $(CAPRX_TILE_SLOW_LIB)
export ADDITIONAL_GDS = $(CAPRX_TILE_GDS)

# Hooks read the flow SDC again after the tree, when SDC_FILE is no longer set.
export TOP_SDC_FILE = $(CAPRX_ROOT)/constraints/caprx/flow.sdc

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

# Design repair aims 20% inside the slew and load limits. Without it, 19
# scan and configuration pins ended between 0.32 and 0.39 ns of slew at SS
# once extracted, since repair had only the wire estimate to go by.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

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

# Clocks
# The tiles' clock pins are off the net while the builder runs, and they get
# their own distribution in post_cts.tcl, balanced with the tile's insertion
# delay from its Liberty view. Timing repair waits for it and for the SDC read
# again after it, so that the port budgets follow the tree.
export PRE_CTS_TCL = $(CAPRX_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(CAPRX_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The taps' trees are short, and the builder's wire repair would put
# buffers on clk itself, ahead of the distribution.
export CTS_ARGS = -sink_clustering_enable \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(CAPRX_FLOW)/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Eco
# The routed top's hold endpoints under this margin (ps) in either mode at SS
# or FF get buffers in front of them (eco.tcl).
export TOP_ECO_HOLD_MARGIN = 10
# Registers of the top whose hold path starts at an input port take this
# margin (ps) instead, here and in the second look.
export TOP_ECO_PORT_HOLD_MARGIN = 40
# Buffered hold endpoints are timed again and get more buffers under this margin (ps).
export TOP_ECO_SECOND_MARGIN = 20
# A register farther than this (um) from its clock leaf's driver moves beside it.
export TOP_ECO_CLOCK_DISTANCE = 60
# Outputs driven from farther inside than this (um) get a buffer at the pin.
export TOP_ECO_PORT_DISTANCE = 10

# Finishing
# M8 and M9 carry only the grid, and the platform gives them no resistance.
export PRE_FINAL_REPORT_TCL = $(CAPRX_FLOW)/pre_final_report.tcl
export SKIP_REPORT_METRICS = 1
