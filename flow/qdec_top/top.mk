TOP_DIR = build/qdec_top
TOP_RESULTS = $(TOP_DIR)/results/asap7/qdec_top/base
TOP_CONFIG = flow/qdec_top/config.mk
TOP_RTL = $(filter-out $(TILE_RTL),$(sort $(wildcard rtl/*.sv)))
TOP_SDC = constraints/qdec_top_flow.sdc
TOP_SDCS = $(addprefix constraints/,qdec_top.sdc qdec_top_flow.sdc qdec_top_func.sdc qdec_top_shift.sdc qdec_grade.tcl)
TOP_NETLIST = $(TOP_DIR)/synth/qdec_top.v
TOP_TILE_VIEWS = $(TILE_VIEWS)
TOP_RAM_LIBS = $(LIB_DIR)/fakeram7_64x28.lib $(LIB_DIR)/fakeram7_256x32.lib

.PHONY: top-synth top-floorplan top-global-place top-place
.PHONY: top-bumps top-check top-check-faults top-early top-equiv top-ci

# TOP SYNTHESIS

# The tile and the SRAMs are macros, known to synthesis by their Liberty.
top-synth: $(TOP_NETLIST)

$(TOP_DIR)/digest/synth: $(TOP_TILE_VIEWS)/qdec_tile.lef FORCE
	$(call digest,$(TOP_RTL) $(TOP_SDCS) tools/synth.tcl $(TOP_TILE_VIEWS)/qdec_tile_slow.lib,$(SYNTH_SETTINGS) $(TOOL_VERSIONS))

TOP_MACRO_LIBS = $(TOP_RAM_LIBS) $(abspath $(TOP_TILE_VIEWS))/qdec_tile_slow.lib
$(TOP_NETLIST): $(TOP_DIR)/digest/synth
	$(call synthesize,qdec_top,$(TOP_DIR)/synth,$(TOP_SDC),$(TOP_RTL),$(TOP_DIR)/logs/synth.log,$(TOP_MACRO_LIBS))

# TOP LAYOUT

TOP_FLOORPLAN_INPUTS = $(TOP_NETLIST) $(TOP_SDCS) $(TOP_CONFIG) $(TOP_TILE_VIEWS)/qdec_tile.lef \
  flow/qdec_top/floorplan.tcl flow/qdec_top/units.tcl flow/qdec_top/after_floorplan.tcl \
  flow/qdec_top/tapcell.tcl flow/qdec_top/pdn.tcl flow/qdec_top/pins.tcl flow/common/tapcell.tcl \
  flow/common/scan_swap.tcl
TOP_GLOBAL_PLACE_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG) flow/common/scan_stitch.tcl \
  flow/qdec_top/before_global_place.tcl flow/qdec_top/test_nets.tcl flow/qdec_top/after_global_place.tcl \
  flow/common/after_global_place.tcl
TOP_PLACE_INPUTS = $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_CONFIG) \
  flow/common/after_detail_place.tcl flow/common/report_place.tcl

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-global-place: $(TOP_RESULTS)/3_3_place_gp.odb
top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_DIR)/digest/floorplan: $(TOP_NETLIST) $(TOP_TILE_VIEWS)/qdec_tile.lef FORCE
	$(call digest,$(TOP_FLOORPLAN_INPUTS),$(TOOL_VERSIONS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_DIR)/digest/floorplan
	$(call layout,$(TOP_CONFIG),$(TOP_DIR),do-yosys-canonicalize do-yosys do-1_synth do-floorplan)

$(TOP_DIR)/digest/global-place: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call digest,$(TOP_GLOBAL_PLACE_INPUTS),$(TOOL_VERSIONS))

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_DIR)/digest/global-place
	$(call layout,$(TOP_CONFIG),$(TOP_DIR),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(TOP_DIR)/digest/place: $(TOP_RESULTS)/3_3_place_gp.odb FORCE
	$(call digest,$(TOP_PLACE_INPUTS),$(TOOL_VERSIONS))

$(TOP_RESULTS)/3_place.odb: $(TOP_DIR)/digest/place
	$(call layout,$(TOP_CONFIG),$(TOP_DIR),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

TOP_CTS_INPUTS = $(TOP_RESULTS)/3_place.odb $(TOP_CONFIG) $(TOP_SDCS) \
  flow/qdec_top/before_cts.tcl flow/qdec_top/clock_spine.tcl flow/qdec_top/after_cts.tcl flow/common/before_cts.tcl \
  flow/common/after_cts.tcl flow/common/report_stage.tcl flow/common/report_clock.tcl
TOP_GLOBAL_ROUTE_INPUTS = $(TOP_RESULTS)/4_cts.odb $(TOP_CONFIG) flow/qdec_top/after_global_route.tcl \
  flow/common/after_global_route.tcl flow/common/report_stage.tcl flow/common/report_clock.tcl
TOP_ROUTE_INPUTS = $(TOP_RESULTS)/5_1_grt.odb $(TOP_CONFIG)
TOP_FINAL_INPUTS = $(TOP_RESULTS)/5_route.odb $(TOP_CONFIG) $(TILE_VIEWS)/qdec_tile.gds \
  flow/qdec_top/before_final_report.tcl flow/common/after_final.tcl flow/common/report_stage.tcl \
  flow/common/report_clock.tcl flow/common/pin_order.tcl

.PHONY: top-cts top-global-route top-route top-final

top-cts: $(TOP_RESULTS)/4_cts.odb
top-global-route: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds

$(TOP_DIR)/digest/cts: $(TOP_RESULTS)/3_place.odb FORCE
	$(call digest,$(TOP_CTS_INPUTS),$(TOOL_VERSIONS))

$(TOP_RESULTS)/4_cts.odb: $(TOP_DIR)/digest/cts
	$(call layout,$(TOP_CONFIG),$(TOP_DIR),do-4_1_cts do-4_cts)

$(TOP_DIR)/digest/global-route: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call digest,$(TOP_GLOBAL_ROUTE_INPUTS),$(TOOL_VERSIONS))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_DIR)/digest/global-route
	$(call layout,$(TOP_CONFIG),$(TOP_DIR),do-5_1_grt)

$(TOP_DIR)/digest/route: $(TOP_RESULTS)/5_1_grt.odb FORCE
	$(call digest,$(TOP_ROUTE_INPUTS),$(TOOL_VERSIONS))

$(TOP_RESULTS)/5_route.odb: $(TOP_DIR)/digest/route
	$(call layout,$(TOP_CONFIG),$(TOP_DIR),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The final stage writes the DEF that sign-off and the GDS merge read. The
# merge takes the tile's layout from its hand-off GDS.
$(TOP_DIR)/digest/final: $(TOP_RESULTS)/5_route.odb FORCE
	$(call digest,$(TOP_FINAL_INPUTS),$(TOOL_VERSIONS))

$(TOP_RESULTS)/6_final.gds: $(TOP_DIR)/digest/final
	$(call layout,$(TOP_CONFIG),$(TOP_DIR),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

include flow/qdec_top/eco.mk
include flow/qdec_top/splits.mk
include flow/qdec_top/spine.mk

# TOP CHECKS

# The bump feeds in the sign-off configuration are written from the placed
# grid. The floorplan check fails when they no longer match it. Channels are
# judged on the legal placement, since global placement lets cells overlap
# the blockages' edges.
top-bumps: $(TOP_RESULTS)/3_place.odb
	scripts/qdec_top_bumps $(TOP_RESULTS)/3_5_place_dp.def signoff/qdec_top.toml

TOP_CHECK_INPUTS = $(TOP_TILE_VIEWS)/qdec_tile.lef $(TOP_CONFIG) signoff/qdec_top.toml signoff/qdec_tile.toml

top-check: $(TOP_RESULTS)/3_place.odb
	scripts/qdec_top_check_floorplan $(TOP_RESULTS)/3_5_place_dp.def $(TOP_CHECK_INPUTS)

# One tile is moved off the M7 pitch, and the check must name it.
top-check-faults: $(TOP_RESULTS)/3_place.odb
	scripts/qdec_top_check_floorplan_faults $(TOP_RESULTS)/3_5_place_dp.def $(TOP_CHECK_INPUTS) build/faults/qdec_top

top-early: $(TOP_RESULTS)/3_place.odb
	signoff run signoff/qdec_top.toml --early $(TOP_RESULTS)/3_5_place_dp.def

top-equiv: $(TOP_RESULTS)/3_3_place_gp.odb
	$(call equivalence,qdec_top,$(TOP_DIR)/equiv,$<,$(TOP_DIR)/synth/stages,$(TOP_RTL),$(abspath $(TOP_MACRO_LIBS)),clk pclk)

top-ci: top-place top-check top-check-faults top-early
