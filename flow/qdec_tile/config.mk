export PLATFORM = asap7
export DESIGN_NAME = qdec_tile
export DESIGN_NICKNAME = qdec_tile

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
COMMON_HOOKS = $(PROJECT_DIR)/flow/common
TILE_HOOKS = $(PROJECT_DIR)/flow/qdec_tile

# NETLIST AND CONSTRAINTS

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/qdec_tile/synth/qdec_tile.v
export SDC_FILE = $(PROJECT_DIR)/constraints/qdec_tile.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# LIBRARIES

# LVT comes first, so that taps, ties and the clock and hold buffers are LVT.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The platform bars scan flops and clock gates, which the layout needs to
# size. DFFHQx4 stays barred because it has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# FLOORPLAN

export DIE_AREA = 0 0 62.1 65.34
export CORE_AREA = 0.864 1.08 61.236 64.26
export TAPCELL_TCL = $(COMMON_HOOKS)/tapcell.tcl
export PDN_TCL = $(TILE_HOOKS)/pdn.tcl
export POST_PDN_TCL = $(TILE_HOOKS)/pins.tcl
export PIN_LAYER = M5

# SCAN

export SCAN_CHAINS = 4
export POST_FLOORPLAN_TCL = $(COMMON_HOOKS)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_HOOKS)/scan_stitch.tcl

# PLACEMENT

# A little above the placed utilization, so that the cells spread over the
# whole tile rather than crowd under the pins.
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(COMMON_HOOKS)/after_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_HOOKS)/after_detail_place.tcl

# CLOCK TREE

# Timing repair waits for the constraints to be read again once the tree is
# built, which the flow cannot do, so it runs in the hook after the tree.
export PRE_CTS_TCL = $(COMMON_HOOKS)/before_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_HOOKS)/after_cts.tcl
export TIMING_SDC = $(SDC_FILE)

# REPAIR

# Setup and hold are repaired at both corners. The hold margin covers the
# difference between estimated and extracted wires, and the few picoseconds
# that flat timing of the whole chip reads worse than the tile alone.
export HOLD_SLACK_MARGIN = 10

# ROUTING

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_GLOBAL_ROUTE_TCL = $(COMMON_HOOKS)/after_global_route.tcl

# FINISHING

export POST_FINAL_REPORT_TCL = $(COMMON_HOOKS)/after_final.tcl
