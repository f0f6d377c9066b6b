# DEEP DERIVATIVE SOURCES

# The deep top is release 1.2's function with two banks a tile and the
# close queue in an SRAM: the frozen RTL and bench with the 1.1 patches and
# then the derivative's own RTL and bench patches, applied to a copy under
# build/deep/src. The tile is the released hard macro.
DEEP_DIR = build/deep
DEEP_SRC = $(DEEP_DIR)/src
DEEP_PATCHES = $(SPLITS_PATCHES) $(sort $(wildcard eco/deep_*.patch))

.PHONY: deep-sources

deep-sources: $(DEEP_SRC)/applied

$(DEEP_DIR)/digest/sources: FORCE
	$(call digest,$(sort $(wildcard rtl/*.sv tb/*.sv tb/netlist/*.sv)) $(DEEP_PATCHES))

$(DEEP_SRC)/applied: $(DEEP_DIR)/digest/sources
	rm -rf $(DEEP_SRC) && mkdir -p $(DEEP_SRC)
	cp -r rtl tb $(DEEP_SRC)/
	for patch in $(DEEP_PATCHES); do patch -d $(DEEP_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	echo $(DEEP_PATCHES) > $@

# DEEP TOP SYNTHESIS

DEEP_TOP_DIR = build/qdec_top_deep
DEEP_TOP_RESULTS = $(DEEP_TOP_DIR)/results/asap7/qdec_top/base
DEEP_TOP_CONFIG = flow/qdec_top_deep/config.mk
DEEP_TOP_RTL = $(patsubst rtl/%,$(DEEP_SRC)/rtl/%,$(TOP_RTL)) $(DEEP_SRC)/rtl/qdec_sram_64x21.sv
DEEP_RAM_LIBS = $(TOP_RAM_LIBS) $(LIB_DIR)/fakeram7_64x21.lib
DEEP_MACRO_LIBS = $(DEEP_RAM_LIBS) $(abspath $(TOP_TILE_VIEWS))/qdec_tile_slow.lib
DEEP_TOP_SDC = constraints/qdec_top_deep_flow.sdc
DEEP_TOP_SDCS = $(TOP_SDCS) $(addprefix constraints/,qdec_top_deep_flow.sdc qdec_top_deep_func.sdc qdec_top_deep_shift.sdc)
DEEP_TOP_NETLIST = $(DEEP_TOP_DIR)/synth/qdec_top.v

.PHONY: top-deep-synth top-deep-floorplan top-deep-global-place top-deep-place
.PHONY: top-deep-cts top-deep-global-route top-deep-route top-deep-final

top-deep-synth: $(DEEP_TOP_NETLIST)

$(DEEP_TOP_DIR)/digest/synth: $(DEEP_SRC)/applied $(TOP_TILE_VIEWS)/qdec_tile.lef FORCE
	$(call digest,$(DEEP_TOP_RTL) $(DEEP_TOP_SDCS) tools/synth.tcl $(TOP_TILE_VIEWS)/qdec_tile_slow.lib,$(SYNTH_SETTINGS) $(TOOL_VERSIONS))

$(DEEP_TOP_NETLIST): $(DEEP_TOP_DIR)/digest/synth
	$(call synthesize,qdec_top,$(DEEP_TOP_DIR)/synth,$(DEEP_TOP_SDC),$(DEEP_TOP_RTL),$(DEEP_TOP_DIR)/logs/synth.log,$(DEEP_MACRO_LIBS))

# DEEP TOP LAYOUT

DEEP_TOP_FLOORPLAN_INPUTS = $(DEEP_TOP_NETLIST) $(DEEP_TOP_SDCS) $(DEEP_TOP_CONFIG) $(TOP_CONFIG) $(TOP_TILE_VIEWS)/qdec_tile.lef \
  flow/qdec_top/floorplan.tcl flow/qdec_top/units.tcl flow/qdec_top/after_floorplan.tcl \
  flow/qdec_top/tapcell.tcl flow/qdec_top/pdn.tcl flow/qdec_top/m7_landings.tcl flow/qdec_top/pins.tcl \
  flow/common/tapcell.tcl flow/common/scan_swap.tcl
DEEP_TOP_GLOBAL_PLACE_INPUTS = $(DEEP_TOP_RESULTS)/2_floorplan.odb $(DEEP_TOP_CONFIG) $(TOP_CONFIG) flow/common/scan_stitch.tcl \
  flow/qdec_top/before_global_place.tcl flow/qdec_top/test_nets.tcl flow/qdec_top/after_global_place.tcl \
  flow/common/after_global_place.tcl
DEEP_TOP_PLACE_INPUTS = $(DEEP_TOP_RESULTS)/3_3_place_gp.odb $(DEEP_TOP_CONFIG) $(TOP_CONFIG) \
  flow/common/after_detail_place.tcl flow/common/report_place.tcl

top-deep-floorplan: $(DEEP_TOP_RESULTS)/2_floorplan.odb
top-deep-global-place: $(DEEP_TOP_RESULTS)/3_3_place_gp.odb
top-deep-place: $(DEEP_TOP_RESULTS)/3_place.odb

$(DEEP_TOP_DIR)/digest/floorplan: $(DEEP_TOP_NETLIST) $(TOP_TILE_VIEWS)/qdec_tile.lef FORCE
	$(call digest,$(DEEP_TOP_FLOORPLAN_INPUTS),$(TOOL_VERSIONS))

$(DEEP_TOP_RESULTS)/2_floorplan.odb: $(DEEP_TOP_DIR)/digest/floorplan
	$(call layout,$(DEEP_TOP_CONFIG),$(DEEP_TOP_DIR),do-yosys-canonicalize do-yosys do-1_synth do-floorplan)

$(DEEP_TOP_DIR)/digest/global-place: $(DEEP_TOP_RESULTS)/2_floorplan.odb FORCE
	$(call digest,$(DEEP_TOP_GLOBAL_PLACE_INPUTS),$(TOOL_VERSIONS))

$(DEEP_TOP_RESULTS)/3_3_place_gp.odb: $(DEEP_TOP_DIR)/digest/global-place
	$(call layout,$(DEEP_TOP_CONFIG),$(DEEP_TOP_DIR),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(DEEP_TOP_DIR)/digest/place: $(DEEP_TOP_RESULTS)/3_3_place_gp.odb FORCE
	$(call digest,$(DEEP_TOP_PLACE_INPUTS),$(TOOL_VERSIONS))

$(DEEP_TOP_RESULTS)/3_place.odb: $(DEEP_TOP_DIR)/digest/place
	$(call layout,$(DEEP_TOP_CONFIG),$(DEEP_TOP_DIR),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

DEEP_TOP_CTS_INPUTS = $(DEEP_TOP_RESULTS)/3_place.odb $(DEEP_TOP_CONFIG) $(TOP_CONFIG) $(DEEP_TOP_SDCS) \
  flow/qdec_top/before_cts.tcl flow/qdec_top/clock_spine.tcl flow/qdec_top/after_cts.tcl flow/common/before_cts.tcl \
  flow/common/after_cts.tcl flow/common/report_stage.tcl flow/common/report_clock.tcl
DEEP_TOP_GLOBAL_ROUTE_INPUTS = $(DEEP_TOP_RESULTS)/4_cts.odb $(DEEP_TOP_CONFIG) $(TOP_CONFIG) flow/qdec_top/after_global_route.tcl \
  flow/qdec_top_deep/before_global_route.tcl flow/qdec_top_deep/wire_parasitics.tcl \
  flow/qdec_top/spine_rule.tcl flow/qdec_top/spine_nets.tcl tools/spine_route.tcl \
  flow/common/after_global_route.tcl flow/common/report_stage.tcl flow/common/report_clock.tcl
DEEP_TOP_ROUTE_INPUTS = $(DEEP_TOP_RESULTS)/5_1_grt.odb $(DEEP_TOP_CONFIG) $(TOP_CONFIG)
DEEP_TOP_FINAL_INPUTS = $(DEEP_TOP_RESULTS)/5_route.odb $(DEEP_TOP_CONFIG) $(TOP_CONFIG) $(TOP_TILE_VIEWS)/qdec_tile.gds \
  flow/qdec_top/before_final_report.tcl flow/common/after_final.tcl flow/common/report_stage.tcl \
  flow/common/report_clock.tcl flow/common/pin_order.tcl

top-deep-cts: $(DEEP_TOP_RESULTS)/4_cts.odb
top-deep-global-route: $(DEEP_TOP_RESULTS)/5_1_grt.odb
top-deep-route: $(DEEP_TOP_RESULTS)/5_route.odb
top-deep-final: $(DEEP_TOP_RESULTS)/6_final.gds

$(DEEP_TOP_DIR)/digest/cts: $(DEEP_TOP_RESULTS)/3_place.odb FORCE
	$(call digest,$(DEEP_TOP_CTS_INPUTS),$(TOOL_VERSIONS))

$(DEEP_TOP_RESULTS)/4_cts.odb: $(DEEP_TOP_DIR)/digest/cts
	$(call layout,$(DEEP_TOP_CONFIG),$(DEEP_TOP_DIR),do-4_1_cts do-4_cts)

$(DEEP_TOP_DIR)/digest/global-route: $(DEEP_TOP_RESULTS)/4_cts.odb FORCE
	$(call digest,$(DEEP_TOP_GLOBAL_ROUTE_INPUTS),$(TOOL_VERSIONS))

$(DEEP_TOP_RESULTS)/5_1_grt.odb: $(DEEP_TOP_DIR)/digest/global-route
	$(call layout,$(DEEP_TOP_CONFIG),$(DEEP_TOP_DIR),do-5_1_grt)

$(DEEP_TOP_DIR)/digest/route: $(DEEP_TOP_RESULTS)/5_1_grt.odb FORCE
	$(call digest,$(DEEP_TOP_ROUTE_INPUTS),$(TOOL_VERSIONS))

$(DEEP_TOP_RESULTS)/5_route.odb: $(DEEP_TOP_DIR)/digest/route
	$(call layout,$(DEEP_TOP_CONFIG),$(DEEP_TOP_DIR),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(DEEP_TOP_DIR)/digest/final: $(DEEP_TOP_RESULTS)/5_route.odb FORCE
	$(call digest,$(DEEP_TOP_FINAL_INPUTS),$(TOOL_VERSIONS))

$(DEEP_TOP_RESULTS)/6_final.gds: $(DEEP_TOP_DIR)/digest/final
	$(call layout,$(DEEP_TOP_CONFIG),$(DEEP_TOP_DIR),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# DEEP TOP ECO

# The closing ECO on the routed top, a flow variant of its own, as for the
# released tops.
DEEP_TOP_ECO_RESULTS = $(DEEP_TOP_DIR)/results/asap7/qdec_top/eco
DEEP_TOP_ECO_INPUTS = $(DEEP_TOP_RESULTS)/6_final.odb $(DEEP_TOP_RESULTS)/6_final.spef $(DEEP_TOP_SDCS) $(DEEP_TOP_CONFIG) $(TOP_CONFIG) \
  $(TOP_TILE_VIEWS)/qdec_tile.gds flow/qdec_top/eco.tcl flow/qdec_top/before_final_report.tcl \
  flow/common/after_final.tcl flow/common/report_stage.tcl flow/common/report_clock.tcl flow/common/pin_order.tcl

.PHONY: top-deep-eco
top-deep-eco: $(DEEP_TOP_ECO_RESULTS)/6_final.gds

$(DEEP_TOP_DIR)/digest/eco: $(DEEP_TOP_RESULTS)/6_final.gds FORCE
	$(call digest,$(DEEP_TOP_ECO_INPUTS),$(TOOL_VERSIONS))

$(DEEP_TOP_ECO_RESULTS)/6_final.gds: $(DEEP_TOP_DIR)/digest/eco
	$(call layout,$(DEEP_TOP_CONFIG),$(DEEP_TOP_DIR),run FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/qdec_top/eco.tcl) \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_DESIGN=$(abspath $(DEEP_TOP_RESULTS)/6_final.odb) \
	  ECO_PARASITICS=$(abspath $(DEEP_TOP_RESULTS)/6_final.spef))
	cp $(DEEP_TOP_ECO_RESULTS)/6_1_fill.sdc $(DEEP_TOP_ECO_RESULTS)/6_final.sdc
	$(call layout,$(DEEP_TOP_CONFIG),$(DEEP_TOP_DIR),do-6_report do-gds FLOW_VARIANT=eco)

# DEEP TOP CHECKS

# Bump feeds from the placed grid, the floorplan check and its faults, the
# early sign-off and the equivalence of the placed and final netlists.
DEEP_TOP_CHECK_INPUTS = $(TOP_TILE_VIEWS)/qdec_tile.lef $(DEEP_TOP_CONFIG) signoff/qdec_top_deep.toml signoff/qdec_tile.toml

.PHONY: top-deep-bumps top-deep-check top-deep-check-faults top-deep-early top-deep-equiv top-deep-equiv-final top-deep-ci

top-deep-bumps: $(DEEP_TOP_RESULTS)/3_place.odb
	scripts/qdec_top_bumps $(DEEP_TOP_RESULTS)/3_5_place_dp.def signoff/qdec_top_deep.toml

top-deep-check: $(DEEP_TOP_RESULTS)/3_place.odb
	scripts/qdec_top_check_floorplan $(DEEP_TOP_RESULTS)/3_5_place_dp.def $(DEEP_TOP_CHECK_INPUTS)

top-deep-check-faults: $(DEEP_TOP_RESULTS)/3_place.odb
	scripts/qdec_top_check_floorplan_faults $(DEEP_TOP_RESULTS)/3_5_place_dp.def $(DEEP_TOP_CHECK_INPUTS) build/faults/qdec_top_deep

top-deep-early: $(DEEP_TOP_RESULTS)/3_place.odb
	signoff run signoff/qdec_top_deep.toml --early $(DEEP_TOP_RESULTS)/3_5_place_dp.def

top-deep-equiv: $(DEEP_TOP_RESULTS)/3_3_place_gp.odb
	$(call equivalence,qdec_top,$(DEEP_TOP_DIR)/equiv,$<,$(DEEP_TOP_DIR)/synth/stages,$(DEEP_TOP_RTL),$(abspath $(DEEP_MACRO_LIBS)),clk pclk)

top-deep-equiv-final: $(DEEP_TOP_ECO_RESULTS)/6_final.gds
	@$(call equivalence,qdec_top,$(DEEP_TOP_DIR)/equiv_final,$(DEEP_TOP_ECO_RESULTS)/6_final.odb,$(DEEP_TOP_DIR)/synth/stages,$(DEEP_TOP_RTL),$(abspath $(DEEP_MACRO_LIBS)),clk pclk)

top-deep-ci: top-deep-place top-deep-check top-deep-check-faults top-deep-early top-deep-equiv

# PATH CLASSES

# Worst setup slack by path class at each stage of the deep top, for the run
# records. The final stage is read with its extracted parasitics.
DEEP_CLASSES = $(DEEP_DIR)/classes
DEEP_CLASS_STAGES = 3_place 4_cts 5_1_grt 6_final

.PHONY: deep-classes
deep-classes:
	rm -rf $(DEEP_CLASSES) && mkdir -p $(DEEP_CLASSES)
	for stage in $(DEEP_CLASS_STAGES); do \
	  [ $$stage != 6_final ] || [ -f $(DEEP_TOP_ECO_RESULTS)/6_final.spef ] || continue; \
	  spef=; [ $$stage != 6_final ] || spef=CLASS_SPEF=$(abspath $(DEEP_TOP_ECO_RESULTS))/6_final.spef; \
	  results=; [ $$stage != 6_final ] || results=FLOW_VARIANT=eco; \
	  [ $$stage = 6_final ] || [ -f $(DEEP_TOP_RESULTS)/$$stage.odb ] || continue; \
	  $(call layout,$(DEEP_TOP_CONFIG),$(DEEP_TOP_DIR),run RUN_SCRIPT=$(abspath scripts/qdec_path_classes.tcl) \
	    CLASS_STAGE=$$stage CLASS_REPORT=$(abspath $(DEEP_CLASSES))/qdec_top_deep_$$stage.txt $$spef $$results) \
	    > $(DEEP_CLASSES)/qdec_top_deep_$$stage.log 2>&1 || exit 1; \
	done
	head -20 $(DEEP_CLASSES)/*.txt
