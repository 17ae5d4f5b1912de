# ni_tile on OpenROAD-flow-scripts, through placement

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_FLOW := $(TILE_ROOT)/flow/ni_tile

export PLATFORM = asap7
export DESIGN_NAME = ni_tile
export DESIGN_NICKNAME = ni_tile
export WORK_HOME = $(TILE_ROOT)/build/ni_tile/orfs
export VERILOG_FILES = $(TILE_ROOT)/build/ni_tile/synth/ni_tile.v
export SDC_FILE = $(TILE_ROOT)/constraints/ni_tile.sdc

# libraries: RVT for flops, taps and the clock tree, LVT where timing needs it
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Hook variables must reach every stage, because the io placement step places pins of its own
# unless it still sees FOOTPRINT_TCL.
export KEEP_VARS = 1

# floorplan, pins and grid
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/scan_swap.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# spare groups on a 5 x 5 grid, fixed before global placement (specification, Spare cells)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_ROOT)/flow/spares.tcl
export SPARE_GRID = 5 5

# placement
export PLACE_DENSITY = 0.66
export PRE_GLOBAL_PLACE_TCL = $(TILE_FLOW)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/place_checks.tcl
export TNS_END_PERCENT = 100

# clock tree
# The skew is bounded, because the tree builder may otherwise spend it on setup, and the port
# registers must stay within 5% of the period of the mean arrival that the port budgets count from.
# Only the root must be a BUFx12. Below it the tree builder sizes each buffer to its load, which
# took the tree from 469 BUFx12 to mostly BUFx6f and about a tenth less clock power.
export PRE_CTS_TCL = $(TILE_FLOW)/cts_wire.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
	-root_buf BUFx12_ASAP7_75t_R -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/cts_repair.tcl
export SCAN_ORDER_TCL = $(TILE_FLOW)/scan_leaf_order.tcl
export TILE_SDC_FILE = $(TILE_ROOT)/constraints/ni_tile.sdc

# Power recovery after the setup repair of the tree hook: the share of paths with slack that may
# be slowed, and the setup slack in ps that they keep. 0 leaves it out.
export POWER_RECOVERY_PERCENT ?= 0
export POWER_RECOVERY_MARGIN ?= 20

# the specification's hold margin of the tile's flow, in ps
export HOLD_SLACK_MARGIN = 5.3
