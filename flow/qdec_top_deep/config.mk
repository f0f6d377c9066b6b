# The deep derivative implements release 1.2's top with two pair banks a
# tile and the close queue in an SRAM, around the released tile.
include $(dir $(lastword $(MAKEFILE_LIST)))../qdec_top/config.mk

# CONSTRAINTS

# The released top's, with the close queue's SRAM derated as the others.
export SDC_FILE = $(PROJECT_DIR)/constraints/qdec_top_deep_flow.sdc

# MACROS

RAM_LEFS += $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
RAM_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib

# FLOORPLAN

# The released array and strips. A tile row's four banks stand side by side
# in the east strip at the row's mid-height, and each column after the first
# keeps a gap of rows on its pin side, as in the wide top.
export BANKS_PER_TILE = 2
export BANK_ACCESS_UM = 4

# Every SRAM has a VDD and VSS pair of M7 straps across it, so that its own
# grid is fed from above. The bank columns move east onto the pairs, and the
# close-queue SRAM stands in the first bank column at the array's
# middle, on an M7 strap pair.
export QUEUE_SRAMS = 1
export BANK_M7_PAIRS = 1

# The north strip holds the register file and BIST with eighteen fail bits.
# At the released height its wiring overflowed the global route by 53
# tracks on 51 gcell edges beside the column channel's mouth, so the strip
# is as tall as a row channel.
export NORTH_CORRIDOR = 1

# The tile's drop analysis feeds its M6 pins at M7 landings 3.040 um from
# its origin and every 9.216 um after (signoff/qdec_tile.toml). The array's
# origin is put where that landing lies on an M7 track.
export TILE_LANDING_UM = 3.040

# The die reaches east to the next bump column where that is under half a
# pitch away, and the core grid keeps a micron clear of the SRAMs.
export EAST_BUMP_REACH = 1
export SRAM_GRID_HALO_UM = 1

# REPAIR

# The released top repairs setup to 20 ps. Here the repair after global
# routing rebuilt the syndrome valid's enable tree into a chain of six
# buffers, and hold repair added a third buffer before a port register, so
# that path went from +143.8 ps after the tree to -27.7 ps at global route
# and +4.3 ps at sign-off. Setup is repaired to 40 ps at each stage.
export SETUP_SLACK_MARGIN = 40

# GLOBAL ROUTE

# As in the fast grade and the wide top, the spine takes release 1.2's rule
# before its first global route, on M6 and M7. The hook also sets the wire
# capacitance that the released top's extraction gave (see the run record of
# the global route's parasitics).
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/qdec_top_deep/before_global_route.tcl
export SPINE_LAYERS = M6 M7
export SPINE_RULE = spaced
export SPINE_ROUTER_STEPS = $(PROJECT_DIR)/tools/spine_route.tcl
export SPINE_RULE_LAYERS = M2 M3 M4 M5 M6 M7
