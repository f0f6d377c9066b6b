# CLOCK-GATED DERIVATIVE SOURCES

# The clock-gated top is release 1.2's function: the frozen RTL and bench
# with the 1.1 patches and then the derivative's own RTL and bench patches,
# applied to a copy under build/lp/src. The bench's lockstep run compares it
# with release 1.2's RTL, which is copied to build/lp/src/ref with its
# modules renamed, before the derivative's patches. The tile is the released
# hard macro.
LP_DIR = build/lp
LP_SRC = $(LP_DIR)/src
LP_OWN_PATCHES = $(sort $(wildcard eco/lp_*.patch))
LP_PATCHES = $(SPLITS_PATCHES) $(LP_OWN_PATCHES)

.PHONY: lp-sources

lp-sources: $(LP_SRC)/applied

$(LP_DIR)/digest/sources: FORCE
	$(call digest,$(sort $(wildcard rtl/*.sv tb/*.sv tb/netlist/*.sv)) $(LP_PATCHES) scripts/qdec_reference_rtl)

$(LP_SRC)/applied: $(LP_DIR)/digest/sources
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r rtl tb $(LP_SRC)/
	for patch in $(SPLITS_PATCHES); do patch -d $(LP_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	scripts/qdec_reference_rtl $(LP_SRC)/rtl $(LP_SRC)/ref
	for patch in $(LP_OWN_PATCHES); do patch -d $(LP_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	echo $(LP_PATCHES) > $@

# CLOCK-GATED TOP SYNTHESIS

LP_TOP_DIR = build/qdec_top_lp
LP_TOP_RESULTS = $(LP_TOP_DIR)/results/asap7/qdec_top/base
LP_TOP_CONFIG = flow/qdec_top_lp/config.mk
# The top now instantiates clock gates of its own.
LP_TOP_RTL = $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(TOP_RTL) rtl/qdec_clock_gate.sv)
LP_MACRO_LIBS = $(TOP_MACRO_LIBS)
LP_TOP_SDC = $(TOP_SDC)
LP_TOP_SDCS = $(TOP_SDCS)
LP_TOP_NETLIST = $(LP_TOP_DIR)/synth/qdec_top.v

.PHONY: top-lp-synth top-lp-floorplan top-lp-global-place top-lp-place
.PHONY: top-lp-cts top-lp-global-route top-lp-route top-lp-final

top-lp-synth: $(LP_TOP_NETLIST)

$(LP_TOP_DIR)/digest/synth: $(LP_SRC)/applied $(TOP_TILE_VIEWS)/qdec_tile.lef FORCE
	$(call digest,$(LP_TOP_RTL) $(LP_TOP_SDCS) tools/synth.tcl $(TOP_TILE_VIEWS)/qdec_tile_slow.lib,$(SYNTH_SETTINGS) $(TOOL_VERSIONS))

$(LP_TOP_NETLIST): $(LP_TOP_DIR)/digest/synth
	$(call synthesize,qdec_top,$(LP_TOP_DIR)/synth,$(LP_TOP_SDC),$(LP_TOP_RTL),$(LP_TOP_DIR)/logs/synth.log,$(LP_MACRO_LIBS))

# CLOCK-GATED TOP LAYOUT

LP_TOP_FLOORPLAN_INPUTS = $(LP_TOP_NETLIST) $(LP_TOP_SDCS) $(LP_TOP_CONFIG) $(TOP_CONFIG) $(TOP_TILE_VIEWS)/qdec_tile.lef \
  flow/qdec_top/floorplan.tcl flow/qdec_top/units.tcl flow/qdec_top/after_floorplan.tcl \
  flow/qdec_top/tapcell.tcl flow/qdec_top/pdn.tcl flow/qdec_top/pins.tcl \
  flow/common/tapcell.tcl flow/common/scan_swap.tcl
LP_TOP_GLOBAL_PLACE_INPUTS = $(LP_TOP_RESULTS)/2_floorplan.odb $(LP_TOP_CONFIG) $(TOP_CONFIG) flow/common/scan_stitch.tcl \
  flow/qdec_top/before_global_place.tcl flow/qdec_top/test_nets.tcl flow/qdec_top/after_global_place.tcl \
  flow/common/after_global_place.tcl
LP_TOP_PLACE_INPUTS = $(LP_TOP_RESULTS)/3_3_place_gp.odb $(LP_TOP_CONFIG) $(TOP_CONFIG) \
  flow/common/after_detail_place.tcl flow/common/report_place.tcl

top-lp-floorplan: $(LP_TOP_RESULTS)/2_floorplan.odb
top-lp-global-place: $(LP_TOP_RESULTS)/3_3_place_gp.odb
top-lp-place: $(LP_TOP_RESULTS)/3_place.odb

$(LP_TOP_DIR)/digest/floorplan: $(LP_TOP_NETLIST) $(TOP_TILE_VIEWS)/qdec_tile.lef FORCE
	$(call digest,$(LP_TOP_FLOORPLAN_INPUTS),$(TOOL_VERSIONS))

$(LP_TOP_RESULTS)/2_floorplan.odb: $(LP_TOP_DIR)/digest/floorplan
	$(call layout,$(LP_TOP_CONFIG),$(LP_TOP_DIR),do-yosys-canonicalize do-yosys do-1_synth do-floorplan)

$(LP_TOP_DIR)/digest/global-place: $(LP_TOP_RESULTS)/2_floorplan.odb FORCE
	$(call digest,$(LP_TOP_GLOBAL_PLACE_INPUTS),$(TOOL_VERSIONS))

$(LP_TOP_RESULTS)/3_3_place_gp.odb: $(LP_TOP_DIR)/digest/global-place
	$(call layout,$(LP_TOP_CONFIG),$(LP_TOP_DIR),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(LP_TOP_DIR)/digest/place: $(LP_TOP_RESULTS)/3_3_place_gp.odb FORCE
	$(call digest,$(LP_TOP_PLACE_INPUTS),$(TOOL_VERSIONS))

$(LP_TOP_RESULTS)/3_place.odb: $(LP_TOP_DIR)/digest/place
	$(call layout,$(LP_TOP_CONFIG),$(LP_TOP_DIR),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

LP_TOP_CTS_INPUTS = $(LP_TOP_RESULTS)/3_place.odb $(LP_TOP_CONFIG) $(TOP_CONFIG) $(LP_TOP_SDCS) \
  flow/qdec_top/before_cts.tcl flow/qdec_top/clock_spine.tcl flow/qdec_top/after_cts.tcl flow/common/before_cts.tcl \
  flow/common/after_cts.tcl flow/common/report_stage.tcl flow/common/report_clock.tcl
LP_TOP_GLOBAL_ROUTE_INPUTS = $(LP_TOP_RESULTS)/4_cts.odb $(LP_TOP_CONFIG) $(TOP_CONFIG) flow/qdec_top/after_global_route.tcl \
  flow/qdec_top/spine_rule.tcl flow/qdec_top/spine_nets.tcl tools/spine_route.tcl \
  flow/common/after_global_route.tcl flow/common/report_stage.tcl flow/common/report_clock.tcl
LP_TOP_ROUTE_INPUTS = $(LP_TOP_RESULTS)/5_1_grt.odb $(LP_TOP_CONFIG) $(TOP_CONFIG)
LP_TOP_FINAL_INPUTS = $(LP_TOP_RESULTS)/5_route.odb $(LP_TOP_CONFIG) $(TOP_CONFIG) $(TOP_TILE_VIEWS)/qdec_tile.gds \
  flow/qdec_top/before_final_report.tcl flow/common/after_final.tcl flow/common/report_stage.tcl \
  flow/common/report_clock.tcl flow/common/pin_order.tcl

top-lp-cts: $(LP_TOP_RESULTS)/4_cts.odb
top-lp-global-route: $(LP_TOP_RESULTS)/5_1_grt.odb
top-lp-route: $(LP_TOP_RESULTS)/5_route.odb
top-lp-final: $(LP_TOP_RESULTS)/6_final.gds

$(LP_TOP_DIR)/digest/cts: $(LP_TOP_RESULTS)/3_place.odb FORCE
	$(call digest,$(LP_TOP_CTS_INPUTS),$(TOOL_VERSIONS))

$(LP_TOP_RESULTS)/4_cts.odb: $(LP_TOP_DIR)/digest/cts
	$(call layout,$(LP_TOP_CONFIG),$(LP_TOP_DIR),do-4_1_cts do-4_cts)

$(LP_TOP_DIR)/digest/global-route: $(LP_TOP_RESULTS)/4_cts.odb FORCE
	$(call digest,$(LP_TOP_GLOBAL_ROUTE_INPUTS),$(TOOL_VERSIONS))

$(LP_TOP_RESULTS)/5_1_grt.odb: $(LP_TOP_DIR)/digest/global-route
	$(call layout,$(LP_TOP_CONFIG),$(LP_TOP_DIR),do-5_1_grt)

$(LP_TOP_DIR)/digest/route: $(LP_TOP_RESULTS)/5_1_grt.odb FORCE
	$(call digest,$(LP_TOP_ROUTE_INPUTS),$(TOOL_VERSIONS))

$(LP_TOP_RESULTS)/5_route.odb: $(LP_TOP_DIR)/digest/route
	$(call layout,$(LP_TOP_CONFIG),$(LP_TOP_DIR),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(LP_TOP_DIR)/digest/final: $(LP_TOP_RESULTS)/5_route.odb FORCE
	$(call digest,$(LP_TOP_FINAL_INPUTS),$(TOOL_VERSIONS))

$(LP_TOP_RESULTS)/6_final.gds: $(LP_TOP_DIR)/digest/final
	$(call layout,$(LP_TOP_CONFIG),$(LP_TOP_DIR),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# CLOCK-GATED TOP ECO

# The closing ECO on the routed top, a flow variant of its own, as for the
# released tops.
LP_TOP_ECO_RESULTS = $(LP_TOP_DIR)/results/asap7/qdec_top/eco
LP_TOP_ECO_INPUTS = $(LP_TOP_RESULTS)/6_final.odb $(LP_TOP_RESULTS)/6_final.spef $(LP_TOP_SDCS) $(LP_TOP_CONFIG) $(TOP_CONFIG) \
  $(TOP_TILE_VIEWS)/qdec_tile.gds flow/qdec_top/eco.tcl flow/qdec_top/before_final_report.tcl \
  flow/common/after_final.tcl flow/common/report_stage.tcl flow/common/report_clock.tcl flow/common/pin_order.tcl

.PHONY: top-lp-eco
top-lp-eco: $(LP_TOP_ECO_RESULTS)/6_final.gds

$(LP_TOP_DIR)/digest/eco: $(LP_TOP_RESULTS)/6_final.gds FORCE
	$(call digest,$(LP_TOP_ECO_INPUTS),$(TOOL_VERSIONS))

$(LP_TOP_ECO_RESULTS)/6_final.gds: $(LP_TOP_DIR)/digest/eco
	$(call layout,$(LP_TOP_CONFIG),$(LP_TOP_DIR),run FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/qdec_top/eco.tcl) \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_DESIGN=$(abspath $(LP_TOP_RESULTS)/6_final.odb) \
	  ECO_PARASITICS=$(abspath $(LP_TOP_RESULTS)/6_final.spef))
	cp $(LP_TOP_ECO_RESULTS)/6_1_fill.sdc $(LP_TOP_ECO_RESULTS)/6_final.sdc
	$(call layout,$(LP_TOP_CONFIG),$(LP_TOP_DIR),do-6_report do-gds FLOW_VARIANT=eco)

# CLOCK-GATED TOP CHECKS

# Bump feeds from the placed grid, the floorplan check and its faults, the
# early sign-off and the equivalence of the placed and final netlists.
LP_TOP_CHECK_INPUTS = $(TOP_TILE_VIEWS)/qdec_tile.lef $(LP_TOP_CONFIG) signoff/qdec_top_lp.toml signoff/qdec_tile.toml

.PHONY: top-lp-bumps top-lp-check top-lp-check-faults top-lp-early top-lp-equiv top-lp-equiv-final top-lp-ci

top-lp-bumps: $(LP_TOP_RESULTS)/3_place.odb
	scripts/qdec_top_bumps $(LP_TOP_RESULTS)/3_5_place_dp.def signoff/qdec_top_lp.toml

top-lp-check: $(LP_TOP_RESULTS)/3_place.odb
	scripts/qdec_top_check_floorplan $(LP_TOP_RESULTS)/3_5_place_dp.def $(LP_TOP_CHECK_INPUTS)

top-lp-check-faults: $(LP_TOP_RESULTS)/3_place.odb
	scripts/qdec_top_check_floorplan_faults $(LP_TOP_RESULTS)/3_5_place_dp.def $(LP_TOP_CHECK_INPUTS) build/faults/qdec_top_lp

top-lp-early: $(LP_TOP_RESULTS)/3_place.odb
	signoff run signoff/qdec_top_lp.toml --early $(LP_TOP_RESULTS)/3_5_place_dp.def

top-lp-equiv: $(LP_TOP_RESULTS)/3_3_place_gp.odb
	$(call equivalence,qdec_top,$(LP_TOP_DIR)/equiv,$<,$(LP_TOP_DIR)/synth/stages,$(LP_TOP_RTL),$(abspath $(LP_MACRO_LIBS)),clk pclk)

top-lp-equiv-final: $(LP_TOP_ECO_RESULTS)/6_final.gds
	@$(call equivalence,qdec_top,$(LP_TOP_DIR)/equiv_final,$(LP_TOP_ECO_RESULTS)/6_final.odb,$(LP_TOP_DIR)/synth/stages,$(LP_TOP_RTL),$(abspath $(LP_MACRO_LIBS)),clk pclk)

top-lp-ci: top-lp-place top-lp-check top-lp-check-faults top-lp-early top-lp-equiv

# PATH CLASSES

# Worst setup slack by path class at each stage of the clock-gated top, for the run
# records. The final stage is read with its extracted parasitics.
LP_CLASSES = $(LP_DIR)/classes
LP_CLASS_STAGES = 3_place 4_cts 5_1_grt 6_final

.PHONY: lp-classes
lp-classes:
	rm -rf $(LP_CLASSES) && mkdir -p $(LP_CLASSES)
	for stage in $(LP_CLASS_STAGES); do \
	  [ $$stage != 6_final ] || [ -f $(LP_TOP_ECO_RESULTS)/6_final.spef ] || continue; \
	  spef=; [ $$stage != 6_final ] || spef=CLASS_SPEF=$(abspath $(LP_TOP_ECO_RESULTS))/6_final.spef; \
	  results=; [ $$stage != 6_final ] || results=FLOW_VARIANT=eco; \
	  [ $$stage = 6_final ] || [ -f $(LP_TOP_RESULTS)/$$stage.odb ] || continue; \
	  $(call layout,$(LP_TOP_CONFIG),$(LP_TOP_DIR),run RUN_SCRIPT=$(abspath scripts/qdec_path_classes.tcl) \
	    CLASS_STAGE=$$stage CLASS_REPORT=$(abspath $(LP_CLASSES))/qdec_top_lp_$$stage.txt $$spef $$results) \
	    > $(LP_CLASSES)/qdec_top_lp_$$stage.log 2>&1 || exit 1; \
	done
	head -20 $(LP_CLASSES)/*.txt

# PROOF AGAINST RELEASE 1.2

# The derivative's synthesized netlist against release 1.2's RTL, register
# by register, with the clock gates read as load enables. The netlist is
# proved equal to the derivative's RTL by the placed and final proofs.
.PHONY: top-lp-equiv-rtl
top-lp-equiv-rtl: $(LP_TOP_NETLIST) splits-sources
	@$(call release_equivalence,qdec_top,$(LP_TOP_DIR)/equiv_rtl,$(LP_TOP_NETLIST),$(SPLITS_RTL),$(abspath $(LP_MACRO_LIBS)))
