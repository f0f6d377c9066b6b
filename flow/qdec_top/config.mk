export PLATFORM = asap7
export DESIGN_NAME = qdec_top
export DESIGN_NICKNAME = qdec_top

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
COMMON_HOOKS = $(PROJECT_DIR)/flow/common
TOP_HOOKS = $(PROJECT_DIR)/flow/qdec_top

# NETLIST AND CONSTRAINTS

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/qdec_top.v
export SDC_FILE = $(PROJECT_DIR)/constraints/qdec_top_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# MACROS

# The tile's views are its hand-off views from the routed tile. The SRAMs
# have a typical view only, which serves both corners with its own derate.
TILE_VIEWS ?= $(PROJECT_DIR)/build/qdec_tile/views
RAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
RAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(RAM_LEFS) $(TILE_VIEWS)/qdec_tile.lef

# LIBRARIES

# LVT comes first, so that taps, ties and the clock and hold buffers are LVT.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RAM_LIBS) $(TILE_VIEWS)/qdec_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RAM_LIBS) $(TILE_VIEWS)/qdec_tile_fast.lib
export ADDITIONAL_LIBS = $(RAM_LIBS) $(TILE_VIEWS)/qdec_tile_slow.lib
export ADDITIONAL_GDS = $(TILE_VIEWS)/qdec_tile.gds

# The platform bars scan flops and clock gates, which the layout needs to
# size. DFFHQx4 stays barred because it has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# FLOORPLAN

# The die, the tile array, the macros and the channel blockages are set from
# the tile's size before the floorplan is initialized.
export PRE_FLOORPLAN_TCL = $(TOP_HOOKS)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(TOP_HOOKS)/tapcell.tcl
export PDN_TCL = $(TOP_HOOKS)/pdn.tcl
export POST_PDN_TCL = $(TOP_HOOKS)/pins.tcl

# SCAN

# First stages of synchronizers and the reset synchronizers' flops, which
# have an asynchronous reset, stay off the chains.
export SCAN_EXCLUDE = *.first_stage* u_*reset_sync.*
export POST_FLOORPLAN_TCL = $(TOP_HOOKS)/after_floorplan.tcl

# Chains do not mix clocks: seven on clk from scan_in[32] and one on pclk at
# scan_in[39]. The tiles' chains pass straight through on the lower ports.
export SCAN_DOMAINS = clk 32 7 pclk 39 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_HOOKS)/scan_stitch.tcl

# PLACEMENT

# The top's logic lies in narrow strips beside the tile array. At a low
# target the placer spreads each unit along its strip and across to the
# others, which puts whole cycles of wire between neighbouring registers.
# 0.80 keeps the units together, and 0.88 overfills the west strip.
export PLACE_DENSITY = 0.80

# Each unit is held in its strip by a region until global placement ends.
# Cells that the placer or the flow would add meanwhile would stand outside
# every region, so the placer keeps the netlist as it is, and the ports are
# buffered in the hook before it.
export GPL_KEEP_OVERFLOW = 0
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/before_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_HOOKS)/after_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_HOOKS)/after_detail_place.tcl

# CLOCK TREE

# The tree is balanced to the tiles' insertion delay, which their timing
# views give. Timing repair waits for the constraints to be read again once
# the tree is built, so it runs in the hook after the tree.
export PRE_CTS_TCL = $(TOP_HOOKS)/before_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_HOOKS)/after_cts.tcl
export TIMING_SDC = $(SDC_FILE)

# The hook before the tree lays a spine from the array's centre, with one tap
# for each tile row in the channel above it, and a feed to each strip. The
# tree builder then builds the strips' leaf trees only, which are delayed to
# the tiles' insertion after it.
export CLOCK_SPINE_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_STRIP_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L

# The SRAMs' clock pins join leaf nets after the tree is built. Leaves of
# about 40 registers then broke the clock pin slew limit at the banks.
export CTS_CLUSTER_SIZE = 24

# REPAIR

# As in the tile, the hold margin covers extraction and flat timing. Setup
# is repaired to 20 ps as well, because the syndrome port's enable paths,
# which repair left thinnest, read +1.7 ps at sign-off without it.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20

# ROUTING

# The tiles route up to M6, so the top crosses them on M7. M8 and M9 carry
# power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/after_global_route.tcl

# FINISHING

export PRE_FINAL_REPORT_TCL = $(TOP_HOOKS)/before_final_report.tcl
export POST_FINAL_REPORT_TCL = $(COMMON_HOOKS)/after_final.tcl
