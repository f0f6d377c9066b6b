# The wide derivative implements release 1.2's top again for a slot at most
# 170 um tall and 420 um wide, around the released tile.
include $(dir $(lastword $(MAKEFILE_LIST)))../qdec_top/config.mk

# FLOORPLAN

# Two rows of four tiles. The north row's pins carry the tile wiring along
# the north strip, which is therefore a corridor as tall as the row channel.
# The banks stand three to a column in the east strip, and each column after
# the first keeps a gap of rows on its pin side.
export TILE_COLUMNS = 4
export TILE_ROWS = 2
export NORTH_CORRIDOR = 1
export BANK_STACK = 3
export BANK_ACCESS_UM = 4

# The die reaches east to the next bump column, which feeds the banks. The
# core grid keeps a micron clear of the SRAMs.
export EAST_BUMP_REACH = 1
export SRAM_GRID_HALO_UM = 1

# CLOCK TREE

# The bridge's synchronizers lie in the north strip, late on the core tree.
# With the released two buffers on their first stages, the shift mode's
# crossing from pclk missed hold by 7.3 ps at the fast corner.
export CROSSING_SYNC_BUFFERS = 4

# The row channel holds the repeaters of the wiring along it. The column
# channels hold only the spine's buffers, its straps and the wires that
# cross between the corridors.
export COLUMN_CHANNELS = spine
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/qdec_top_wide/after_global_place.tcl
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/qdec_top_wide/before_cts.tcl
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/flow/qdec_top_wide/before_fill.tcl

# The top's own registers take the strip of the logic that they serve, and a
# register's output inverter stays with it. Left to the vote, the resets of
# the collector and readout, the empty flag and the tile event inverters
# landed in strips up to 290 um from their registers.
export GLUE_STRIPS = collector_rst east readout_rst east extractor_rst west distributor_rst west \
  row_taken west flush_taken west core_rst north decoder_empty north tiles_idle north
export STRIP_FOLLOW_REGISTER = 1

# SPINE RULE

# As in the fast grade, the spine takes release 1.2's rule before its first
# global route, on M6 and M7, and the delay buffers' stubs on their own
# layers.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/spine_rule.tcl
export SPINE_LAYERS = M6 M7
export SPINE_RULE = spaced
export SPINE_ROUTER_STEPS = $(PROJECT_DIR)/tools/spine_route.tcl
export SPINE_RULE_LAYERS = M2 M3 M4 M5 M6 M7
