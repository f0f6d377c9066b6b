# FAST GRADE TOP

# The 1.25 GHz grade implements the top again on the fast tile's views.
FAST_TOP_DIR = build/qdec_top_fast
FAST_TOP_RESULTS = $(FAST_TOP_DIR)/results/asap7/qdec_top/base
FAST_TOP_CONFIG = flow/qdec_top_fast/config.mk
FAST_TOP_RTL = $(patsubst rtl/%,$(FAST_SRC)/rtl/%,$(TOP_RTL))
FAST_TOP_SDC = constraints/qdec_top_fast_flow.sdc
FAST_TOP_SDCS = $(TOP_SDCS) $(addprefix constraints/,qdec_top_fast_flow.sdc qdec_top_fast_func.sdc qdec_top_fast_shift.sdc)
FAST_TOP_NETLIST = $(FAST_TOP_DIR)/synth/qdec_top.v
FAST_TOP_RAM_LIBS = $(TOP_RAM_LIBS)

.PHONY: top-fast-synth top-fast-floorplan top-fast-global-place top-fast-place
.PHONY: top-fast-cts top-fast-global-route top-fast-route top-fast-final

# FAST TOP SYNTHESIS

# The tile and the SRAMs are macros, known to synthesis by their Liberty.
top-fast-synth: $(FAST_TOP_NETLIST)

$(FAST_TOP_DIR)/digest/synth: $(FAST_SRC)/applied $(FAST_TILE_VIEWS)/qdec_tile.lef FORCE
	$(call digest,$(FAST_TOP_RTL) $(FAST_TOP_SDCS) tools/synth.tcl $(FAST_TILE_VIEWS)/qdec_tile_slow.lib,$(SYNTH_SETTINGS) $(TOOL_VERSIONS))

FAST_TOP_MACRO_LIBS = $(FAST_TOP_RAM_LIBS) $(abspath $(FAST_TILE_VIEWS))/qdec_tile_slow.lib
$(FAST_TOP_NETLIST): $(FAST_TOP_DIR)/digest/synth
	$(call synthesize,qdec_top,$(FAST_TOP_DIR)/synth,$(FAST_TOP_SDC),$(FAST_TOP_RTL),$(FAST_TOP_DIR)/logs/synth.log,$(FAST_TOP_MACRO_LIBS))

# FAST TOP LAYOUT

FAST_TOP_FLOORPLAN_INPUTS = $(FAST_TOP_NETLIST) $(FAST_TOP_SDCS) $(FAST_TOP_CONFIG) $(TOP_CONFIG) $(FAST_TILE_VIEWS)/qdec_tile.lef \
  flow/qdec_top/floorplan.tcl flow/qdec_top/units.tcl flow/qdec_top/after_floorplan.tcl \
  flow/qdec_top/tapcell.tcl flow/qdec_top/pdn.tcl flow/qdec_top/pins.tcl flow/common/tapcell.tcl \
  flow/common/scan_swap.tcl
FAST_TOP_GLOBAL_PLACE_INPUTS = $(FAST_TOP_RESULTS)/2_floorplan.odb $(FAST_TOP_CONFIG) $(TOP_CONFIG) flow/common/scan_stitch.tcl \
  flow/qdec_top/before_global_place.tcl flow/qdec_top/test_nets.tcl flow/qdec_top/after_global_place.tcl \
  flow/common/after_global_place.tcl
FAST_TOP_PLACE_INPUTS = $(FAST_TOP_RESULTS)/3_3_place_gp.odb $(FAST_TOP_CONFIG) $(TOP_CONFIG) \
  flow/common/after_detail_place.tcl flow/common/report_place.tcl

top-fast-floorplan: $(FAST_TOP_RESULTS)/2_floorplan.odb
top-fast-global-place: $(FAST_TOP_RESULTS)/3_3_place_gp.odb
top-fast-place: $(FAST_TOP_RESULTS)/3_place.odb

$(FAST_TOP_DIR)/digest/floorplan: $(FAST_TOP_NETLIST) $(FAST_TILE_VIEWS)/qdec_tile.lef FORCE
	$(call digest,$(FAST_TOP_FLOORPLAN_INPUTS),$(TOOL_VERSIONS))

$(FAST_TOP_RESULTS)/2_floorplan.odb: $(FAST_TOP_DIR)/digest/floorplan
	$(call layout,$(FAST_TOP_CONFIG),$(FAST_TOP_DIR),do-yosys-canonicalize do-yosys do-1_synth do-floorplan)

$(FAST_TOP_DIR)/digest/global-place: $(FAST_TOP_RESULTS)/2_floorplan.odb FORCE
	$(call digest,$(FAST_TOP_GLOBAL_PLACE_INPUTS),$(TOOL_VERSIONS))

$(FAST_TOP_RESULTS)/3_3_place_gp.odb: $(FAST_TOP_DIR)/digest/global-place
	$(call layout,$(FAST_TOP_CONFIG),$(FAST_TOP_DIR),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(FAST_TOP_DIR)/digest/place: $(FAST_TOP_RESULTS)/3_3_place_gp.odb FORCE
	$(call digest,$(FAST_TOP_PLACE_INPUTS),$(TOOL_VERSIONS))

$(FAST_TOP_RESULTS)/3_place.odb: $(FAST_TOP_DIR)/digest/place
	$(call layout,$(FAST_TOP_CONFIG),$(FAST_TOP_DIR),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

FAST_TOP_CTS_INPUTS = $(FAST_TOP_RESULTS)/3_place.odb $(FAST_TOP_CONFIG) $(TOP_CONFIG) $(FAST_TOP_SDCS) \
  flow/qdec_top/before_cts.tcl flow/qdec_top/clock_spine.tcl flow/qdec_top/after_cts.tcl flow/common/before_cts.tcl \
  flow/common/after_cts.tcl flow/common/report_stage.tcl flow/common/report_clock.tcl
FAST_TOP_GLOBAL_ROUTE_INPUTS = $(FAST_TOP_RESULTS)/4_cts.odb $(FAST_TOP_CONFIG) $(TOP_CONFIG) flow/qdec_top/after_global_route.tcl \
  flow/qdec_top/spine_rule.tcl flow/qdec_top/spine_nets.tcl tools/spine_route.tcl \
  flow/qdec_top_fast/after_global_route.tcl flow/common/slvt.tcl \
  flow/common/after_global_route.tcl flow/common/report_stage.tcl flow/common/report_clock.tcl
FAST_TOP_ROUTE_INPUTS = $(FAST_TOP_RESULTS)/5_1_grt.odb $(FAST_TOP_CONFIG) $(TOP_CONFIG)
FAST_TOP_FINAL_INPUTS = $(FAST_TOP_RESULTS)/5_route.odb $(FAST_TOP_CONFIG) $(TOP_CONFIG) $(FAST_TILE_VIEWS)/qdec_tile.gds \
  flow/qdec_top/before_final_report.tcl flow/common/after_final.tcl flow/common/report_stage.tcl \
  flow/common/report_clock.tcl flow/common/pin_order.tcl

.PHONY: top-fast-cts top-fast-global-route top-fast-route top-fast-final

top-fast-cts: $(FAST_TOP_RESULTS)/4_cts.odb
top-fast-global-route: $(FAST_TOP_RESULTS)/5_1_grt.odb
top-fast-route: $(FAST_TOP_RESULTS)/5_route.odb
top-fast-final: $(FAST_TOP_RESULTS)/6_final.gds

$(FAST_TOP_DIR)/digest/cts: $(FAST_TOP_RESULTS)/3_place.odb FORCE
	$(call digest,$(FAST_TOP_CTS_INPUTS),$(TOOL_VERSIONS))

$(FAST_TOP_RESULTS)/4_cts.odb: $(FAST_TOP_DIR)/digest/cts
	$(call layout,$(FAST_TOP_CONFIG),$(FAST_TOP_DIR),do-4_1_cts do-4_cts)

$(FAST_TOP_DIR)/digest/global-route: $(FAST_TOP_RESULTS)/4_cts.odb FORCE
	$(call digest,$(FAST_TOP_GLOBAL_ROUTE_INPUTS),$(TOOL_VERSIONS))

$(FAST_TOP_RESULTS)/5_1_grt.odb: $(FAST_TOP_DIR)/digest/global-route
	$(call layout,$(FAST_TOP_CONFIG),$(FAST_TOP_DIR),do-5_1_grt)

$(FAST_TOP_DIR)/digest/route: $(FAST_TOP_RESULTS)/5_1_grt.odb FORCE
	$(call digest,$(FAST_TOP_ROUTE_INPUTS),$(TOOL_VERSIONS))

$(FAST_TOP_RESULTS)/5_route.odb: $(FAST_TOP_DIR)/digest/route
	$(call layout,$(FAST_TOP_CONFIG),$(FAST_TOP_DIR),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The final stage writes the DEF that sign-off and the GDS merge read. The
# merge takes the tile's layout from its hand-off GDS.
$(FAST_TOP_DIR)/digest/final: $(FAST_TOP_RESULTS)/5_route.odb FORCE
	$(call digest,$(FAST_TOP_FINAL_INPUTS),$(TOOL_VERSIONS))

$(FAST_TOP_RESULTS)/6_final.gds: $(FAST_TOP_DIR)/digest/final
	$(call layout,$(FAST_TOP_CONFIG),$(FAST_TOP_DIR),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# FAST TOP ECO

# The ECO is a flow variant of its own on the routed top. Its script writes
# the variant's fill database, and the flow's final report and GDS merge then
# run on that as on the main layout, the tiles' GDS included.
FAST_TOP_ECO_RESULTS = $(FAST_TOP_DIR)/results/asap7/qdec_top/eco
FAST_TOP_ECO_INPUTS = $(FAST_TOP_RESULTS)/6_final.odb $(FAST_TOP_RESULTS)/6_final.spef $(FAST_TOP_SDCS) $(FAST_TOP_CONFIG) $(TOP_CONFIG) \
  $(FAST_TILE_VIEWS)/qdec_tile.gds flow/qdec_top/eco.tcl flow/qdec_top/before_final_report.tcl \
  flow/common/after_final.tcl flow/common/report_stage.tcl flow/common/report_clock.tcl flow/common/pin_order.tcl

.PHONY: top-fast-eco
top-fast-eco: $(FAST_TOP_ECO_RESULTS)/6_final.gds

$(FAST_TOP_DIR)/digest/eco: $(FAST_TOP_RESULTS)/6_final.gds FORCE
	$(call digest,$(FAST_TOP_ECO_INPUTS),$(TOOL_VERSIONS))

$(FAST_TOP_ECO_RESULTS)/6_final.gds: $(FAST_TOP_DIR)/digest/eco
	$(call layout,$(FAST_TOP_CONFIG),$(FAST_TOP_DIR),run FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/qdec_top/eco.tcl) \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_DESIGN=$(abspath $(FAST_TOP_RESULTS)/6_final.odb) \
	  ECO_PARASITICS=$(abspath $(FAST_TOP_RESULTS)/6_final.spef))
	cp $(FAST_TOP_ECO_RESULTS)/6_1_fill.sdc $(FAST_TOP_ECO_RESULTS)/6_final.sdc
	$(call layout,$(FAST_TOP_CONFIG),$(FAST_TOP_DIR),do-6_report do-gds FLOW_VARIANT=eco)

# FAST TOP CHECKS

# As at the released top: bump feeds from the placed grid, the floorplan
# check, the early sign-off and the equivalence of the placed netlist.
FAST_TOP_CHECK_INPUTS = $(FAST_TILE_VIEWS)/qdec_tile.lef $(TOP_CONFIG) signoff/qdec_top_fast.toml signoff/qdec_tile_fast.toml

.PHONY: top-fast-bumps top-fast-check top-fast-check-faults top-fast-early top-fast-equiv top-fast-ci

top-fast-bumps: $(FAST_TOP_RESULTS)/3_place.odb
	scripts/qdec_top_bumps $(FAST_TOP_RESULTS)/3_5_place_dp.def signoff/qdec_top_fast.toml

top-fast-check: $(FAST_TOP_RESULTS)/3_place.odb
	scripts/qdec_top_check_floorplan $(FAST_TOP_RESULTS)/3_5_place_dp.def $(FAST_TOP_CHECK_INPUTS)

top-fast-check-faults: $(FAST_TOP_RESULTS)/3_place.odb
	scripts/qdec_top_check_floorplan_faults $(FAST_TOP_RESULTS)/3_5_place_dp.def $(FAST_TOP_CHECK_INPUTS) build/faults/qdec_top_fast

top-fast-early: $(FAST_TOP_RESULTS)/3_place.odb
	signoff run signoff/qdec_top_fast.toml --early $(FAST_TOP_RESULTS)/3_5_place_dp.def

top-fast-equiv: $(FAST_TOP_RESULTS)/3_3_place_gp.odb
	$(call equivalence,qdec_top,$(FAST_TOP_DIR)/equiv,$<,$(FAST_TOP_DIR)/synth/stages,$(FAST_TOP_RTL),$(abspath $(FAST_TOP_MACRO_LIBS)),clk pclk)

# The final netlist of the closure stage against the fast RTL, with the SRAMs
# and tiles compared at their pins.
.PHONY: top-fast-equiv-final
top-fast-equiv-final: $(FAST_TOP_ECO_RESULTS)/6_final.gds
	@$(call equivalence,qdec_top,$(FAST_TOP_DIR)/equiv_final,$(FAST_TOP_ECO_RESULTS)/6_final.odb,$(FAST_TOP_DIR)/synth/stages,$(FAST_TOP_RTL),$(abspath $(FAST_TOP_MACRO_LIBS)),clk pclk)

top-fast-ci: top-fast-place top-fast-check top-fast-check-faults top-fast-early

# PATH CLASSES

# Worst setup slack by path class at each stage of both fast levels, for the
# run records. The final stage is read with its extracted parasitics.
FAST_CLASSES = $(FAST_DIR)/classes
FAST_CLASS_STAGES = 3_place 4_cts 5_1_grt 6_final

.PHONY: fast-classes
fast-classes:
	rm -rf $(FAST_CLASSES) && mkdir -p $(FAST_CLASSES)
	for stage in $(FAST_CLASS_STAGES); do \
	  spef=; [ $$stage != 6_final ] || spef=CLASS_SPEF=$(abspath $(FAST_TILE_RESULTS))/6_final.spef; \
	  $(call layout,$(FAST_TILE_CONFIG),$(FAST_TILE_DIR),run RUN_SCRIPT=$(abspath scripts/qdec_path_classes.tcl) \
	    CLASS_STAGE=$$stage CLASS_REPORT=$(abspath $(FAST_CLASSES))/qdec_tile_$$stage.txt $$spef) \
	    > $(FAST_CLASSES)/qdec_tile_$$stage.log 2>&1 || exit 1; \
	  spef=; [ $$stage != 6_final ] || spef=CLASS_SPEF=$(abspath $(FAST_TOP_ECO_RESULTS))/6_final.spef; \
	  results=; [ $$stage != 6_final ] || results=FLOW_VARIANT=eco; \
	  $(call layout,$(FAST_TOP_CONFIG),$(FAST_TOP_DIR),run RUN_SCRIPT=$(abspath scripts/qdec_path_classes.tcl) \
	    CLASS_STAGE=$$stage CLASS_REPORT=$(abspath $(FAST_CLASSES))/qdec_top_$$stage.txt $$spef $$results) \
	    > $(FAST_CLASSES)/qdec_top_$$stage.log 2>&1 || exit 1; \
	done
	head -20 $(FAST_CLASSES)/*.txt
