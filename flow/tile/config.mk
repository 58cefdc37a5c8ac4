# slv_tile layout settings
TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT := $(abspath $(TILE_FLOW)/../..)
COMMON_FLOW := $(TILE_ROOT)/flow/common

export DESIGN_NAME = slv_tile
export DESIGN_NICKNAME = slv_tile
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(TILE_NETLIST)
export SDC_FILE = $(TILE_ROOT)/constraints/slv_tile_func.sdc
export LEVEL_SDC = $(SDC_FILE)

# corners; the first flavour gives the clock buffers, so low Vt comes first
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(TILE_FLOW)/parasitics.tcl

# floorplan
-include $(FLOORPLAN_SIZE)
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW)/stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(TILE_FLOW)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/scan_enable.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Estimates now foretell extraction, so the repair's setup margin is the
# margin that sign-off sees. The top reads a tile 4 to 6 ps worse flat.
export SETUP_SLACK_MARGIN = 40

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

export SKIP_REPORT_METRICS = 1
