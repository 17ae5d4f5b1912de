# amethyst_ni layout settings

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/../..)
TILE_VIEWS ?= $(REPO_DIR)/build/ni_tile/views

export DESIGN_NAME = amethyst_ni
export PLATFORM = asap7
export WORK_HOME ?= $(REPO_DIR)/build/amethyst_ni

# netlist and constraints
export SYNTH_NETLIST_FILES = $(REPO_DIR)/build/amethyst_ni/synth/amethyst_ni.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(REPO_DIR)/constraints/amethyst_ni.sdc

# cells and the tile's views, slow and fast
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = WC BC
export ADDITIONAL_LEFS = $(TILE_VIEWS)/ni_tile.lef
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/ni_tile_slow.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/ni_tile_fast.lib

# Every stage must see the hooks.
export KEEP_VARS = 1

# floorplan: the L, the tiles and the pins
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/tiles.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/bumps.tcl

# spare groups over every row outside the tiles, fixed before global placement (specification,
# Spare cells)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(REPO_DIR)/flow/spares.tcl
export SPARE_RADIUS = 21.5
export SPARE_SITES_SCRIPT = $(REPO_DIR)/scripts/spare_sites.py

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
# The tree builder balances the top's registers against each tile's insertion delay from its
# timing view. A BUFx12 tree with its skew bounded, because the port budgets count from the mean
# arrival and the tree builder otherwise spends skew on setup. Leaf clusters of at most 12
# registers within 25 um keep the gated groups' leaves light: with the default clusters of about 20
# the routed groups behind the queue entries' clock gates came 50 to 60 ps after the rest.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_wire.tcl
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_R -root_buf BUFx12_ASAP7_75t_R -max_skew 30 \
	-sink_clustering_size 12 -sink_clustering_max_diameter 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SCAN_ORDER_TCL = $(REPO_DIR)/flow/ni_tile/scan_leaf_order.tcl
export TOP_SDC_FILE = $(SDC_FILE)
export CORE_HOLD_MARGIN = 0

# the specification's hold margin of the top's flow, in ps
export HOLD_SLACK_MARGIN = 0.2

# ECO: tile clock pins balanced on the extracted wires
export ECO_CLOCK_TCL = $(FLOW_DIR)/tile_clocks.tcl

# routing: M2 to M7 for signals, M8 and M9 carry only the grid
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# finishing: M8 and M9 resistance for the final report, and the tile's own GDS in the merge
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
export ADDITIONAL_GDS = $(REPO_DIR)/build/ni_tile/final/ni_tile.gds
