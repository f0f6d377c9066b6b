# WIDE DERIVATIVE SOURCES

# The wide top implements release 1.2's function: the frozen RTL and bench
# with the 1.1 patches and then the derivative's own patches, applied to a
# copy under build/wide/src. The tile is the released hard macro.
WIDE_DIR = build/wide
WIDE_SRC = $(WIDE_DIR)/src
WIDE_PATCHES = $(SPLITS_PATCHES) $(sort $(wildcard eco/wide_*.patch))

.PHONY: wide-sources

wide-sources: $(WIDE_SRC)/applied

$(WIDE_DIR)/digest/sources: FORCE
	$(call digest,$(sort $(wildcard rtl/*.sv tb/*.sv tb/netlist/*.sv)) $(WIDE_PATCHES))

$(WIDE_SRC)/applied: $(WIDE_DIR)/digest/sources
	rm -rf $(WIDE_SRC) && mkdir -p $(WIDE_SRC)
	cp -r rtl tb $(WIDE_SRC)/
	for patch in $(WIDE_PATCHES); do patch -d $(WIDE_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	echo $(WIDE_PATCHES) > $@

# WIDE TOP SYNTHESIS

WIDE_TOP_DIR = build/qdec_top_wide
WIDE_TOP_RESULTS = $(WIDE_TOP_DIR)/results/asap7/qdec_top/base
WIDE_TOP_CONFIG = flow/qdec_top_wide/config.mk
WIDE_TOP_RTL = $(patsubst rtl/%,$(WIDE_SRC)/rtl/%,$(TOP_RTL))
WIDE_TOP_SDCS = $(TOP_SDCS)
WIDE_TOP_NETLIST = $(WIDE_TOP_DIR)/synth/qdec_top.v

.PHONY: top-wide-synth top-wide-floorplan top-wide-global-place top-wide-place
.PHONY: top-wide-cts top-wide-global-route top-wide-route top-wide-final

top-wide-synth: $(WIDE_TOP_NETLIST)

$(WIDE_TOP_DIR)/digest/synth: $(WIDE_SRC)/applied $(TOP_TILE_VIEWS)/qdec_tile.lef FORCE
	$(call digest,$(WIDE_TOP_RTL) $(WIDE_TOP_SDCS) tools/synth.tcl $(TOP_TILE_VIEWS)/qdec_tile_slow.lib,$(SYNTH_SETTINGS) $(TOOL_VERSIONS))

$(WIDE_TOP_NETLIST): $(WIDE_TOP_DIR)/digest/synth
	$(call synthesize,qdec_top,$(WIDE_TOP_DIR)/synth,$(TOP_SDC),$(WIDE_TOP_RTL),$(WIDE_TOP_DIR)/logs/synth.log,$(TOP_MACRO_LIBS))

# WIDE TOP LAYOUT

WIDE_TOP_FLOORPLAN_INPUTS = $(WIDE_TOP_NETLIST) $(WIDE_TOP_SDCS) $(WIDE_TOP_CONFIG) $(TOP_CONFIG) $(TOP_TILE_VIEWS)/qdec_tile.lef \
  flow/qdec_top/floorplan.tcl flow/qdec_top/units.tcl flow/qdec_top/after_floorplan.tcl \
  flow/qdec_top/tapcell.tcl flow/qdec_top/pdn.tcl flow/qdec_top/pins.tcl flow/common/tapcell.tcl \
  flow/common/scan_swap.tcl
WIDE_TOP_GLOBAL_PLACE_INPUTS = $(WIDE_TOP_RESULTS)/2_floorplan.odb $(WIDE_TOP_CONFIG) $(TOP_CONFIG) flow/common/scan_stitch.tcl \
  flow/qdec_top/before_global_place.tcl flow/qdec_top/test_nets.tcl flow/qdec_top/after_global_place.tcl \
  flow/common/after_global_place.tcl flow/qdec_top_wide/after_global_place.tcl flow/qdec_top_wide/channels.tcl
WIDE_TOP_PLACE_INPUTS = $(WIDE_TOP_RESULTS)/3_3_place_gp.odb $(WIDE_TOP_CONFIG) $(TOP_CONFIG) \
  flow/common/after_detail_place.tcl flow/common/report_place.tcl

top-wide-floorplan: $(WIDE_TOP_RESULTS)/2_floorplan.odb
top-wide-global-place: $(WIDE_TOP_RESULTS)/3_3_place_gp.odb
top-wide-place: $(WIDE_TOP_RESULTS)/3_place.odb

$(WIDE_TOP_DIR)/digest/floorplan: $(WIDE_TOP_NETLIST) $(TOP_TILE_VIEWS)/qdec_tile.lef FORCE
	$(call digest,$(WIDE_TOP_FLOORPLAN_INPUTS),$(TOOL_VERSIONS))

$(WIDE_TOP_RESULTS)/2_floorplan.odb: $(WIDE_TOP_DIR)/digest/floorplan
	$(call layout,$(WIDE_TOP_CONFIG),$(WIDE_TOP_DIR),do-yosys-canonicalize do-yosys do-1_synth do-floorplan)

$(WIDE_TOP_DIR)/digest/global-place: $(WIDE_TOP_RESULTS)/2_floorplan.odb FORCE
	$(call digest,$(WIDE_TOP_GLOBAL_PLACE_INPUTS),$(TOOL_VERSIONS))

$(WIDE_TOP_RESULTS)/3_3_place_gp.odb: $(WIDE_TOP_DIR)/digest/global-place
	$(call layout,$(WIDE_TOP_CONFIG),$(WIDE_TOP_DIR),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(WIDE_TOP_DIR)/digest/place: $(WIDE_TOP_RESULTS)/3_3_place_gp.odb FORCE
	$(call digest,$(WIDE_TOP_PLACE_INPUTS),$(TOOL_VERSIONS))

$(WIDE_TOP_RESULTS)/3_place.odb: $(WIDE_TOP_DIR)/digest/place
	$(call layout,$(WIDE_TOP_CONFIG),$(WIDE_TOP_DIR),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

WIDE_TOP_CTS_INPUTS = $(WIDE_TOP_RESULTS)/3_place.odb $(WIDE_TOP_CONFIG) $(TOP_CONFIG) $(WIDE_TOP_SDCS) \
  flow/qdec_top/before_cts.tcl flow/qdec_top/clock_spine.tcl flow/qdec_top/after_cts.tcl flow/common/before_cts.tcl \
  flow/common/after_cts.tcl flow/common/report_stage.tcl flow/common/report_clock.tcl \
  flow/qdec_top_wide/before_cts.tcl flow/qdec_top_wide/channels.tcl
WIDE_TOP_GLOBAL_ROUTE_INPUTS = $(WIDE_TOP_RESULTS)/4_cts.odb $(WIDE_TOP_CONFIG) $(TOP_CONFIG) flow/qdec_top/after_global_route.tcl \
  flow/qdec_top/spine_rule.tcl flow/qdec_top/spine_nets.tcl tools/spine_route.tcl \
  flow/common/after_global_route.tcl flow/common/report_stage.tcl flow/common/report_clock.tcl
WIDE_TOP_ROUTE_INPUTS = $(WIDE_TOP_RESULTS)/5_1_grt.odb $(WIDE_TOP_CONFIG) $(TOP_CONFIG) \
  flow/qdec_top_wide/before_fill.tcl flow/qdec_top_wide/channels.tcl
WIDE_TOP_FINAL_INPUTS = $(WIDE_TOP_RESULTS)/5_route.odb $(WIDE_TOP_CONFIG) $(TOP_CONFIG) $(TOP_TILE_VIEWS)/qdec_tile.gds \
  flow/qdec_top/before_final_report.tcl flow/common/after_final.tcl flow/common/report_stage.tcl \
  flow/common/report_clock.tcl flow/common/pin_order.tcl

top-wide-cts: $(WIDE_TOP_RESULTS)/4_cts.odb
top-wide-global-route: $(WIDE_TOP_RESULTS)/5_1_grt.odb
top-wide-route: $(WIDE_TOP_RESULTS)/5_route.odb
top-wide-final: $(WIDE_TOP_RESULTS)/6_final.gds

$(WIDE_TOP_DIR)/digest/cts: $(WIDE_TOP_RESULTS)/3_place.odb FORCE
	$(call digest,$(WIDE_TOP_CTS_INPUTS),$(TOOL_VERSIONS))

$(WIDE_TOP_RESULTS)/4_cts.odb: $(WIDE_TOP_DIR)/digest/cts
	$(call layout,$(WIDE_TOP_CONFIG),$(WIDE_TOP_DIR),do-4_1_cts do-4_cts)

$(WIDE_TOP_DIR)/digest/global-route: $(WIDE_TOP_RESULTS)/4_cts.odb FORCE
	$(call digest,$(WIDE_TOP_GLOBAL_ROUTE_INPUTS),$(TOOL_VERSIONS))

$(WIDE_TOP_RESULTS)/5_1_grt.odb: $(WIDE_TOP_DIR)/digest/global-route
	$(call layout,$(WIDE_TOP_CONFIG),$(WIDE_TOP_DIR),do-5_1_grt)

$(WIDE_TOP_DIR)/digest/route: $(WIDE_TOP_RESULTS)/5_1_grt.odb FORCE
	$(call digest,$(WIDE_TOP_ROUTE_INPUTS),$(TOOL_VERSIONS))

$(WIDE_TOP_RESULTS)/5_route.odb: $(WIDE_TOP_DIR)/digest/route
	$(call layout,$(WIDE_TOP_CONFIG),$(WIDE_TOP_DIR),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(WIDE_TOP_DIR)/digest/final: $(WIDE_TOP_RESULTS)/5_route.odb FORCE
	$(call digest,$(WIDE_TOP_FINAL_INPUTS),$(TOOL_VERSIONS))

$(WIDE_TOP_RESULTS)/6_final.gds: $(WIDE_TOP_DIR)/digest/final
	$(call layout,$(WIDE_TOP_CONFIG),$(WIDE_TOP_DIR),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# WIDE TOP ECO

# The closing ECO on the routed top, a flow variant of its own, as for the
# released tops.
WIDE_TOP_ECO_RESULTS = $(WIDE_TOP_DIR)/results/asap7/qdec_top/eco
WIDE_TOP_ECO_INPUTS = $(WIDE_TOP_RESULTS)/6_final.odb $(WIDE_TOP_RESULTS)/6_final.spef $(WIDE_TOP_SDCS) $(WIDE_TOP_CONFIG) $(TOP_CONFIG) \
  $(TOP_TILE_VIEWS)/qdec_tile.gds flow/qdec_top/eco.tcl flow/qdec_top/before_final_report.tcl \
  flow/common/after_final.tcl flow/common/report_stage.tcl flow/common/report_clock.tcl flow/common/pin_order.tcl

.PHONY: top-wide-eco
top-wide-eco: $(WIDE_TOP_ECO_RESULTS)/6_final.gds

$(WIDE_TOP_DIR)/digest/eco: $(WIDE_TOP_RESULTS)/6_final.gds FORCE
	$(call digest,$(WIDE_TOP_ECO_INPUTS),$(TOOL_VERSIONS))

$(WIDE_TOP_ECO_RESULTS)/6_final.gds: $(WIDE_TOP_DIR)/digest/eco
	$(call layout,$(WIDE_TOP_CONFIG),$(WIDE_TOP_DIR),run FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/qdec_top/eco.tcl) \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_DESIGN=$(abspath $(WIDE_TOP_RESULTS)/6_final.odb) \
	  ECO_PARASITICS=$(abspath $(WIDE_TOP_RESULTS)/6_final.spef))
	cp $(WIDE_TOP_ECO_RESULTS)/6_1_fill.sdc $(WIDE_TOP_ECO_RESULTS)/6_final.sdc
	$(call layout,$(WIDE_TOP_CONFIG),$(WIDE_TOP_DIR),do-6_report do-gds FLOW_VARIANT=eco)

# WIDE TOP CHECKS

# Bump feeds from the placed grid, the floorplan check and its faults, the
# early sign-off and the equivalence of the placed and final netlists.
WIDE_TOP_CHECK_INPUTS = $(TOP_TILE_VIEWS)/qdec_tile.lef $(WIDE_TOP_CONFIG) signoff/qdec_top_wide.toml signoff/qdec_tile.toml

.PHONY: top-wide-bumps top-wide-check top-wide-check-faults top-wide-early top-wide-equiv top-wide-equiv-final top-wide-ci

top-wide-bumps: $(WIDE_TOP_RESULTS)/3_place.odb
	scripts/qdec_top_bumps $(WIDE_TOP_RESULTS)/3_5_place_dp.def signoff/qdec_top_wide.toml

top-wide-check: $(WIDE_TOP_RESULTS)/3_place.odb
	scripts/qdec_top_check_floorplan $(WIDE_TOP_RESULTS)/3_5_place_dp.def $(WIDE_TOP_CHECK_INPUTS)

top-wide-check-faults: $(WIDE_TOP_RESULTS)/3_place.odb
	scripts/qdec_top_check_floorplan_faults $(WIDE_TOP_RESULTS)/3_5_place_dp.def $(WIDE_TOP_CHECK_INPUTS) build/faults/qdec_top_wide

top-wide-early: $(WIDE_TOP_RESULTS)/3_place.odb
	signoff run signoff/qdec_top_wide.toml --early $(WIDE_TOP_RESULTS)/3_5_place_dp.def

top-wide-equiv: $(WIDE_TOP_RESULTS)/3_3_place_gp.odb
	$(call equivalence,qdec_top,$(WIDE_TOP_DIR)/equiv,$<,$(WIDE_TOP_DIR)/synth/stages,$(WIDE_TOP_RTL),$(abspath $(TOP_MACRO_LIBS)),clk pclk)

top-wide-equiv-final: $(WIDE_TOP_ECO_RESULTS)/6_final.gds
	@$(call equivalence,qdec_top,$(WIDE_TOP_DIR)/equiv_final,$(WIDE_TOP_ECO_RESULTS)/6_final.odb,$(WIDE_TOP_DIR)/synth/stages,$(WIDE_TOP_RTL),$(abspath $(TOP_MACRO_LIBS)),clk pclk)

top-wide-ci: top-wide-place top-wide-check top-wide-check-faults top-wide-early top-wide-equiv

# PATH CLASSES

# Worst setup slack by path class at each stage of the wide top, for the run
# records. The final stage is read with its extracted parasitics.
WIDE_CLASSES = $(WIDE_DIR)/classes
WIDE_CLASS_STAGES = 3_place 4_cts 5_1_grt 6_final

.PHONY: wide-classes
wide-classes:
	rm -rf $(WIDE_CLASSES) && mkdir -p $(WIDE_CLASSES)
	for stage in $(WIDE_CLASS_STAGES); do \
	  [ $$stage != 6_final ] || [ -f $(WIDE_TOP_ECO_RESULTS)/6_final.spef ] || continue; \
	  spef=; [ $$stage != 6_final ] || spef=CLASS_SPEF=$(abspath $(WIDE_TOP_ECO_RESULTS))/6_final.spef; \
	  results=; [ $$stage != 6_final ] || results=FLOW_VARIANT=eco; \
	  [ $$stage = 6_final ] || [ -f $(WIDE_TOP_RESULTS)/$$stage.odb ] || continue; \
	  $(call layout,$(WIDE_TOP_CONFIG),$(WIDE_TOP_DIR),run RUN_SCRIPT=$(abspath scripts/qdec_path_classes.tcl) \
	    CLASS_STAGE=$$stage CLASS_REPORT=$(abspath $(WIDE_CLASSES))/qdec_top_wide_$$stage.txt $$spef $$results) \
	    > $(WIDE_CLASSES)/qdec_top_wide_$$stage.log 2>&1 || exit 1; \
	done
	head -20 $(WIDE_CLASSES)/*.txt
