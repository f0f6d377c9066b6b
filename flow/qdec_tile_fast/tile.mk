# FAST GRADE SOURCES

# The 1.25 GHz grade implements both levels again from release 1.2's
# function: the frozen RTL and bench with the 1.1 patches and then the fast
# grade's own patches, applied to a copy under build/fast/src.
FAST_DIR = build/fast
FAST_SRC = $(FAST_DIR)/src
FAST_PATCHES = $(SPLITS_PATCHES) $(sort $(wildcard eco/fast_*.patch))

.PHONY: fast-sources

fast-sources: $(FAST_SRC)/applied

$(FAST_DIR)/digest/sources: FORCE
	$(call digest,$(sort $(wildcard rtl/*.sv tb/*.sv tb/netlist/*.sv)) $(FAST_PATCHES))

$(FAST_SRC)/applied: $(FAST_DIR)/digest/sources
	rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC)
	cp -r rtl tb $(FAST_SRC)/
	for patch in $(FAST_PATCHES); do patch -d $(FAST_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	echo $(FAST_PATCHES) > $@

# FAST GRADE TILE

# The tile has its own constraints, configuration and build folder.
FAST_TILE_DIR = build/qdec_tile_fast
FAST_TILE_RESULTS = $(FAST_TILE_DIR)/results/asap7/qdec_tile/base
FAST_TILE_CONFIG = flow/qdec_tile_fast/config.mk
FAST_TILE_SDC = constraints/qdec_tile_fast.sdc
FAST_TILE_SDCS = $(FAST_TILE_SDC) $(TILE_SDCS)
FAST_TILE_NETLIST = $(FAST_TILE_DIR)/synth/qdec_tile.v
FAST_TILE_RTL = $(patsubst rtl/%,$(FAST_SRC)/rtl/%,$(TILE_RTL))

.PHONY: tile-fast-synth tile-fast-floorplan tile-fast-global-place tile-fast-place tile-fast-cts
.PHONY: tile-fast-global-route tile-fast-route tile-fast-final tile-fast-views

# FAST TILE SYNTHESIS

tile-fast-synth: $(FAST_TILE_NETLIST)

$(FAST_TILE_DIR)/digest/synth: $(FAST_SRC)/applied FORCE
	$(call digest,$(FAST_TILE_RTL) $(FAST_TILE_SDCS) tools/synth.tcl,$(SYNTH_SETTINGS) $(TOOL_VERSIONS))

$(FAST_TILE_NETLIST): $(FAST_TILE_DIR)/digest/synth
	$(call synthesize,qdec_tile,$(FAST_TILE_DIR)/synth,$(FAST_TILE_SDC),$(FAST_TILE_RTL),$(FAST_TILE_DIR)/logs/synth.log)

# FAST TILE LAYOUT

FAST_TILE_FLOORPLAN_INPUTS = $(FAST_TILE_NETLIST) $(FAST_TILE_SDCS) $(FAST_TILE_CONFIG) $(TILE_CONFIG) \
  flow/common/tapcell.tcl flow/common/scan_swap.tcl flow/qdec_tile/pdn.tcl flow/qdec_tile/pins.tcl
FAST_TILE_GLOBAL_PLACE_INPUTS = $(TILE_CONFIG) $(FAST_TILE_RESULTS)/2_floorplan.odb $(FAST_TILE_CONFIG) \
  flow/common/scan_stitch.tcl flow/common/after_global_place.tcl
FAST_TILE_PLACE_INPUTS = $(TILE_CONFIG) $(FAST_TILE_RESULTS)/3_3_place_gp.odb $(FAST_TILE_CONFIG) flow/common/after_detail_place.tcl flow/common/report_place.tcl

tile-fast-floorplan: $(FAST_TILE_RESULTS)/2_floorplan.odb
tile-fast-global-place: $(FAST_TILE_RESULTS)/3_3_place_gp.odb
tile-fast-place: $(FAST_TILE_RESULTS)/3_place.odb

$(FAST_TILE_DIR)/digest/floorplan: $(FAST_TILE_NETLIST) FORCE
	$(call digest,$(FAST_TILE_FLOORPLAN_INPUTS),$(TOOL_VERSIONS))

$(FAST_TILE_RESULTS)/2_floorplan.odb: $(FAST_TILE_DIR)/digest/floorplan
	$(call layout,$(FAST_TILE_CONFIG),$(FAST_TILE_DIR),do-yosys-canonicalize do-yosys do-1_synth do-floorplan)

$(FAST_TILE_DIR)/digest/global-place: $(FAST_TILE_RESULTS)/2_floorplan.odb FORCE
	$(call digest,$(FAST_TILE_GLOBAL_PLACE_INPUTS),$(TOOL_VERSIONS))

$(FAST_TILE_RESULTS)/3_3_place_gp.odb: $(FAST_TILE_DIR)/digest/global-place
	$(call layout,$(FAST_TILE_CONFIG),$(FAST_TILE_DIR),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call check_constraint_logs,$(FAST_TILE_DIR)/logs/synth.log,$(FAST_TILE_DIR)/logs/asap7/qdec_tile/base)

$(FAST_TILE_DIR)/digest/place: $(FAST_TILE_RESULTS)/3_3_place_gp.odb FORCE
	$(call digest,$(FAST_TILE_PLACE_INPUTS),$(TOOL_VERSIONS))

$(FAST_TILE_RESULTS)/3_place.odb: $(FAST_TILE_DIR)/digest/place
	$(call layout,$(FAST_TILE_CONFIG),$(FAST_TILE_DIR),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

FAST_TILE_CTS_INPUTS = $(FAST_TILE_RESULTS)/3_place.odb $(FAST_TILE_CONFIG) $(TILE_CONFIG) $(FAST_TILE_SDCS) \
  flow/common/before_cts.tcl flow/common/after_cts.tcl flow/common/report_stage.tcl flow/common/report_clock.tcl
FAST_TILE_GLOBAL_ROUTE_INPUTS = $(TILE_CONFIG) $(FAST_TILE_RESULTS)/4_cts.odb $(FAST_TILE_CONFIG) \
  flow/qdec_tile_fast/after_global_route.tcl flow/common/slvt.tcl \
  flow/common/after_global_route.tcl flow/common/report_stage.tcl flow/common/report_clock.tcl
FAST_TILE_ROUTE_INPUTS = $(TILE_CONFIG) $(FAST_TILE_RESULTS)/5_1_grt.odb $(FAST_TILE_CONFIG)
FAST_TILE_FINAL_INPUTS = $(TILE_CONFIG) $(FAST_TILE_RESULTS)/5_route.odb $(FAST_TILE_CONFIG) \
  flow/common/after_final.tcl flow/common/report_stage.tcl flow/common/report_clock.tcl flow/common/pin_order.tcl

tile-fast-cts: $(FAST_TILE_RESULTS)/4_cts.odb
tile-fast-global-route: $(FAST_TILE_RESULTS)/5_1_grt.odb
tile-fast-route: $(FAST_TILE_RESULTS)/5_route.odb
tile-fast-final: $(FAST_TILE_RESULTS)/6_final.gds

$(FAST_TILE_DIR)/digest/cts: $(FAST_TILE_RESULTS)/3_place.odb FORCE
	$(call digest,$(FAST_TILE_CTS_INPUTS),$(TOOL_VERSIONS))

$(FAST_TILE_RESULTS)/4_cts.odb: $(FAST_TILE_DIR)/digest/cts
	$(call layout,$(FAST_TILE_CONFIG),$(FAST_TILE_DIR),do-4_1_cts do-4_cts)

$(FAST_TILE_DIR)/digest/global-route: $(FAST_TILE_RESULTS)/4_cts.odb FORCE
	$(call digest,$(FAST_TILE_GLOBAL_ROUTE_INPUTS),$(TOOL_VERSIONS))

$(FAST_TILE_RESULTS)/5_1_grt.odb: $(FAST_TILE_DIR)/digest/global-route
	$(call layout,$(FAST_TILE_CONFIG),$(FAST_TILE_DIR),do-5_1_grt)

$(FAST_TILE_DIR)/digest/route: $(FAST_TILE_RESULTS)/5_1_grt.odb FORCE
	$(call digest,$(FAST_TILE_ROUTE_INPUTS),$(TOOL_VERSIONS))

$(FAST_TILE_RESULTS)/5_route.odb: $(FAST_TILE_DIR)/digest/route
	$(call layout,$(FAST_TILE_CONFIG),$(FAST_TILE_DIR),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The final stage writes the DEF that sign-off and the GDS merge read, since
# OpenROAD cannot read the router's own database.
$(FAST_TILE_DIR)/digest/final: $(FAST_TILE_RESULTS)/5_route.odb FORCE
	$(call digest,$(FAST_TILE_FINAL_INPUTS),$(TOOL_VERSIONS))

$(FAST_TILE_RESULTS)/6_final.gds: $(FAST_TILE_DIR)/digest/final
	$(call layout,$(FAST_TILE_CONFIG),$(FAST_TILE_DIR),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# FAST TILE VIEWS

# Each corner's timing view is written in a session of its own, from the
# final constraints without the driving cell, which the timing model would
# otherwise count into every arc. The flow has no typical corner, so its
# libraries are named here.
FAST_TILE_VIEWS = $(FAST_TILE_DIR)/views
FAST_TILE_ABSTRACT = $(FAST_TILE_DIR)/abstract
FAST_TILE_ABSTRACT_RESULTS = $(FAST_TILE_ABSTRACT)/results/asap7/qdec_tile/base

tile-fast-views: $(FAST_TILE_VIEWS)/qdec_tile.lef

$(FAST_TILE_VIEWS)/qdec_tile.lef: $(FAST_TILE_RESULTS)/6_final.gds
	rm -rf $(FAST_TILE_ABSTRACT) $(FAST_TILE_VIEWS) && mkdir -p $(FAST_TILE_ABSTRACT_RESULTS) $(FAST_TILE_VIEWS)
	cp $(FAST_TILE_RESULTS)/6_final.odb $(FAST_TILE_RESULTS)/6_final.spef $(FAST_TILE_ABSTRACT_RESULTS)/
	grep -v set_driving_cell $(FAST_TILE_RESULTS)/6_final.sdc > $(FAST_TILE_ABSTRACT_RESULTS)/6_final.sdc
	for corner in slow typ fast; do \
	  $(call layout,$(FAST_TILE_CONFIG),$(FAST_TILE_ABSTRACT),do-generate_abstract \
	    CORNERS=$$corner 'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES)') \
	    > $(FAST_TILE_ABSTRACT)/abstract_$$corner.log 2>&1 || { tail -20 $(FAST_TILE_ABSTRACT)/abstract_$$corner.log; exit 1; }; \
	  cp $(FAST_TILE_ABSTRACT_RESULTS)/qdec_tile_$$corner.lib $(FAST_TILE_VIEWS)/; \
	done
	cp $(FAST_TILE_RESULTS)/qdec_tile.pin_order $(FAST_TILE_VIEWS)/
	for kind in gds def v spef; do cp $(FAST_TILE_RESULTS)/6_final.$$kind $(FAST_TILE_VIEWS)/qdec_tile.$$kind; done
	cp $(FAST_TILE_RESULTS)/6_final.sdc $(FAST_TILE_VIEWS)/qdec_tile.sdc
	cp $(FAST_TILE_ABSTRACT_RESULTS)/qdec_tile.lef $(FAST_TILE_VIEWS)/

# FAST TILE SIGN-OFF AND CHECKS

.PHONY: tile-fast-targets tile-fast-signoff tile-fast-equiv tile-fast-equiv-final tile-fast-early
.PHONY: tile-fast-check tile-fast-check-faults tile-fast-ci

tile-fast-targets: $(FAST_TILE_RESULTS)/6_final.gds
	CHECK_DEF=$(FAST_TILE_RESULTS)/6_final.def CHECK_SPEF=$(FAST_TILE_RESULTS)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
	  CHECK_SDC=constraints/qdec_tile_fast_func.sdc scripts/qdec_tile_check_targets

tile-fast-signoff: $(FAST_TILE_VIEWS)/qdec_tile.lef tile-fast-targets
	signoff run signoff/qdec_tile_fast.toml $(SIGNOFF_FLAGS)

tile-fast-equiv: $(FAST_TILE_RESULTS)/3_3_place_gp.odb
	@$(call equivalence,qdec_tile,$(FAST_TILE_DIR)/equiv,$<,$(FAST_TILE_DIR)/synth/stages,$(FAST_TILE_RTL))

tile-fast-equiv-final: $(FAST_TILE_RESULTS)/6_final.gds
	@$(call equivalence,qdec_tile,$(FAST_TILE_DIR)/equiv_final,$(FAST_TILE_RESULTS)/6_final.odb,$(FAST_TILE_DIR)/synth/stages,$(FAST_TILE_RTL))

tile-fast-early: $(FAST_TILE_RESULTS)/3_3_place_gp.odb
	signoff run signoff/qdec_tile_fast.toml --early $(FAST_TILE_RESULTS)/3_3_place_gp.def

tile-fast-check: $(FAST_TILE_RESULTS)/3_3_place_gp.odb
	CHECK_DEF=$(FAST_TILE_RESULTS)/3_3_place_gp.def CHECK_CONFIG=$(TILE_CONFIG) \
	  CHECK_LIMITS=signoff/qdec_tile_fast.limits.toml CHECK_LEFS='$(KIT_LEFS)' scripts/check_floorplan

tile-fast-check-faults: $(FAST_TILE_RESULTS)/3_3_place_gp.odb
	CHECK_LIMITS=signoff/qdec_tile_fast.limits.toml CHECK_LEFS='$(KIT_LEFS)' \
	  scripts/check_floorplan_faults $(FAST_TILE_RESULTS)/3_3_place_gp.def $(TILE_CONFIG) $(FAST_TILE_DIR)/faults

tile-fast-ci: tile-fast-global-place tile-fast-check tile-fast-check-faults tile-fast-equiv tile-fast-early
