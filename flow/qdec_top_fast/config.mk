# The fast grade builds the top's own flow again on the fast tile's views,
# with its own netlist, constraints and build folder.
TILE_VIEWS = $(PROJECT_DIR)/build/qdec_tile_fast/views
include $(dir $(lastword $(MAKEFILE_LIST)))../qdec_top/config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/qdec_top_fast_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 800

# SPINE RULE

# The spine takes release 1.2's rule before its first global route: minimum
# width and double spacing. The spine nets keep to M6 and M7, and the delay
# buffers' stubs at the strip feeds take the rule on their own layers.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/spine_rule.tcl
export SPINE_LAYERS = M6 M7
export SPINE_RULE = spaced
export SPINE_ROUTER_STEPS = $(PROJECT_DIR)/tools/spine_route.tcl
export SPINE_RULE_LAYERS = M2 M3 M4 M5 M6 M7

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
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/qdec_top_fast/after_global_route.tcl
