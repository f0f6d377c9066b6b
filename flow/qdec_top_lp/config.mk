# The clock-gated derivative implements release 1.2's top, with the clocks
# of its register groups gated, around the released tile and in the released
# outline, floorplan, grid and spine.
include $(dir $(lastword $(MAKEFILE_LIST)))../qdec_top/config.mk

# SPINE RULE

# As in the fast grade, the spine takes release 1.2's rule before its first
# global route, on M6 and M7.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_HOOKS)/spine_rule.tcl
export SPINE_LAYERS = M6 M7
export SPINE_RULE = spaced
export SPINE_ROUTER_STEPS = $(PROJECT_DIR)/tools/spine_route.tcl
export SPINE_RULE_LAYERS = M2 M3 M4 M5 M6 M7

# FLOORPLAN

# Gating drops about a fifth of the top's cells, and strips sized by their
# units would narrow the die by 2.3 um. The strips keep release 1.2's widths
# (its floorplan log), so that the outline, the array, the bumps and the pins
# are release 1.2's.
export STRIP_WIDTHS_UM = west 27.216 east 31.587 north 8.910
