# slv_cluster settings for the ORFS flow

CLUSTER_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(CLUSTER_DIR)/../..)
CLUSTER_BUILD ?= $(PROJECT_DIR)/build/cluster

export DESIGN_NAME = slv_cluster
export DESIGN_NICKNAME = slv_cluster
export PLATFORM = asap7
export WORK_HOME = $(CLUSTER_BUILD)/flow
export NUM_CORES ?= 4

# design
export SYNTH_NETLIST_FILES ?= $(CLUSTER_BUILD)/synth/slv_cluster.v
export SDC_FILE = $(PROJECT_DIR)/constraints/slv_cluster.sdc
export LEVEL_SDC = $(SDC_FILE)

# macros
TILE_RESULTS ?= $(PROJECT_DIR)/build/tile/orfs/results/asap7/slv_tile/base
export TILE_LEF ?= $(TILE_RESULTS)/slv_tile.lef
export TILE_SLOW_LIB ?= $(TILE_RESULTS)/slv_tile_slow.lib
export TILE_FAST_LIB ?= $(TILE_RESULTS)/slv_tile_fast.lib
export TILE_TYP_LIB ?= $(TILE_RESULTS)/slv_tile_typ.lib
export TILE_GDS ?= $(PROJECT_DIR)/build/tile/6_final.gds
SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(TILE_LEF) $(SRAM_LEF)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB) $(SRAM_LIB)
export ADDITIONAL_GDS = $(TILE_GDS)

# corners
export ASAP7_USE_VT = RVT LVT SLVT
export LAYER_PARASITICS_FILE = $(CLUSTER_DIR)/parasitics.tcl
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB) $(SRAM_LIB)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_TYP_LIB) $(SRAM_LIB)

# floorplan
# The top's rows take the tiles' tap cell. Sign-off's well check knows only
# the masters that the top places, so with another tap at the top it took
# every tile row's n-well for untapped.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
PLAN_DIR = $(CLUSTER_BUILD)/plan
-include $(PLAN_DIR)/plan.mk
export CLUSTER_PLAN = $(PLAN_DIR)/plan.tcl
export MACRO_PLACEMENT_TCL = $(PLAN_DIR)/macros.tcl
export FOOTPRINT_TCL = $(CLUSTER_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(CLUSTER_DIR)/scan_swap.tcl
export MACRO_PLACE_HALO = 2 2
# Rows are cut 5.1 um from each side of a macro, so none is left in a channel.
export MACRO_ROWS_HALO_X = 5.1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(CLUSTER_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.6
export POST_GLOBAL_PLACE_TCL = $(CLUSTER_DIR)/scan_stitch.tcl
# Hold is repaired before routing only to the mean error of the estimates
# (up to 5 ps on the port paths, 0.2 ps on the shift hops), and the rest by
# the hold ECO on the routed and extracted layout.
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# settings of the layout tool for the top's hold repair, beside its others
export HOLD_REPAIR_TCL = $(dir $(LAYOUT_SETTINGS_TCL))hold_repair.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(CLUSTER_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(CLUSTER_DIR)/cts_finish.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(CLUSTER_DIR)/global_route.tcl

# finishing
export PRE_FINAL_REPORT_TCL = $(CLUSTER_DIR)/upper_layers_rc.tcl
export SKIP_REPORT_METRICS = 1

# Hold ECO after routing, margins in ps. The general margin covers the gap
# between the flow's extraction and sign-off's. The trace buses keep 10 ps
# for crosstalk on their channel wires, which no analysis here models: up to
# 88% of such a net's capacitance couples to its neighbours, on a wire of
# about 20 ps at FF.
# The SRAMs' inputs keep 6 ps: their pins on M4 at a 0.3 um pitch and the
# derated typical-only view read hold up to 3.1 ps lower at sign-off than here.
export ECO_HOLD_MARGIN = 3
export ECO_TRACE_HOLD_MARGIN = 10
export ECO_SRAM_HOLD_MARGIN = 6
