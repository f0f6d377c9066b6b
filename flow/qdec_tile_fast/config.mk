# The fast grade builds the tile's own flow again, with its own netlist,
# constraints and build folder.
include $(dir $(lastword $(MAKEFILE_LIST)))../qdec_tile/config.mk

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/qdec_tile_fast/synth/qdec_tile.v
export SDC_FILE = $(PROJECT_DIR)/constraints/qdec_tile_fast.sdc
export ABC_CLOCK_PERIOD_IN_PS = 800

# SLVT

# SLVT cells are loaded, but repair may not choose them. After the repairs
# at global route, every cell on the worst path to an endpoint below 60 ps at
# the slow corner takes its SLVT twin, up to a fifth of the cells. Fill next
# to an SLVT cell must be SLVT too, since the filler placement matches each
# gap's implant.
export ASAP7_USE_VT = LVT RVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* *_ASAP7_75t_SL
export SLVT_SLACK_PS = 60
export SLVT_SHARE = 0.20
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/qdec_tile_fast/after_global_route.tcl
