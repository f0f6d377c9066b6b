include tools/tools.mk

SHELL = /bin/bash
.DELETE_ON_ERROR:

TILE_DIR = build/qdec_tile
TILE_RESULTS = $(TILE_DIR)/results/asap7/qdec_tile/base
TILE_CONFIG = flow/qdec_tile/config.mk
TILE_RTL = rtl/qdec_clock_gate.sv rtl/qdec_slot.sv rtl/qdec_tile.sv
TILE_SDC = constraints/qdec_tile.sdc
TILE_SDCS = $(TILE_SDC) constraints/qdec_grade.tcl
TILE_NETLIST = $(TILE_DIR)/synth/qdec_tile.v
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: tile-synth tile-floorplan tile-global-place tile-place
.PHONY: tile-cts tile-global-route tile-route tile-final tile-views tile-targets tile-signoff
.PHONY: tile-equiv tile-early tile-check tile-check-faults tile-ci FORCE

# DIGESTS

# Each stage depends on a digest of its inputs, which is rewritten only when
# the inputs' content or settings change, so that a new time stamp alone
# runs nothing again.
define digest
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $@) changed"; fi
endef

# TILE SYNTHESIS

tile-synth: $(TILE_NETLIST)

$(TILE_DIR)/digest/synth: FORCE
	$(call digest,$(TILE_RTL) $(TILE_SDCS) tools/synth.tcl,$(SYNTH_SETTINGS) $(TOOL_VERSIONS))

$(TILE_NETLIST): $(TILE_DIR)/digest/synth
	$(call synthesize,qdec_tile,$(TILE_DIR)/synth,$(TILE_SDC),$(TILE_RTL),$(TILE_DIR)/logs/synth.log)

# TILE LAYOUT

TILE_FLOORPLAN_INPUTS = $(TILE_NETLIST) $(TILE_SDCS) $(TILE_CONFIG) \
  flow/common/tapcell.tcl flow/common/scan_swap.tcl flow/qdec_tile/pdn.tcl flow/qdec_tile/pins.tcl
TILE_GLOBAL_PLACE_INPUTS = $(TILE_RESULTS)/2_floorplan.odb $(TILE_CONFIG) \
  flow/common/scan_stitch.tcl flow/common/after_global_place.tcl
TILE_PLACE_INPUTS = $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_CONFIG) flow/common/after_detail_place.tcl flow/common/report_place.tcl

tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-global-place: $(TILE_RESULTS)/3_3_place_gp.odb
tile-place: $(TILE_RESULTS)/3_place.odb

$(TILE_DIR)/digest/floorplan: $(TILE_NETLIST) FORCE
	$(call digest,$(TILE_FLOORPLAN_INPUTS),$(TOOL_VERSIONS))

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_DIR)/digest/floorplan
	$(call layout,$(TILE_CONFIG),$(TILE_DIR),do-yosys-canonicalize do-yosys do-1_synth do-floorplan)

$(TILE_DIR)/digest/global-place: $(TILE_RESULTS)/2_floorplan.odb FORCE
	$(call digest,$(TILE_GLOBAL_PLACE_INPUTS),$(TOOL_VERSIONS))

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_DIR)/digest/global-place
	$(call layout,$(TILE_CONFIG),$(TILE_DIR),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	$(call check_constraint_logs,$(TILE_DIR)/logs/synth.log,$(TILE_DIR)/logs/asap7/qdec_tile/base)

$(TILE_DIR)/digest/place: $(TILE_RESULTS)/3_3_place_gp.odb FORCE
	$(call digest,$(TILE_PLACE_INPUTS),$(TOOL_VERSIONS))

$(TILE_RESULTS)/3_place.odb: $(TILE_DIR)/digest/place
	$(call layout,$(TILE_CONFIG),$(TILE_DIR),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

TILE_CTS_INPUTS = $(TILE_RESULTS)/3_place.odb $(TILE_CONFIG) $(TILE_SDCS) \
  flow/common/before_cts.tcl flow/common/after_cts.tcl flow/common/report_stage.tcl flow/common/report_clock.tcl
TILE_GLOBAL_ROUTE_INPUTS = $(TILE_RESULTS)/4_cts.odb $(TILE_CONFIG) \
  flow/common/after_global_route.tcl flow/common/report_stage.tcl flow/common/report_clock.tcl
TILE_ROUTE_INPUTS = $(TILE_RESULTS)/5_1_grt.odb $(TILE_CONFIG)
TILE_FINAL_INPUTS = $(TILE_RESULTS)/5_route.odb $(TILE_CONFIG) \
  flow/common/after_final.tcl flow/common/report_stage.tcl flow/common/report_clock.tcl flow/common/pin_order.tcl

tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-global-route: $(TILE_RESULTS)/5_1_grt.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.gds

$(TILE_DIR)/digest/cts: $(TILE_RESULTS)/3_place.odb FORCE
	$(call digest,$(TILE_CTS_INPUTS),$(TOOL_VERSIONS))

$(TILE_RESULTS)/4_cts.odb: $(TILE_DIR)/digest/cts
	$(call layout,$(TILE_CONFIG),$(TILE_DIR),do-4_1_cts do-4_cts)

$(TILE_DIR)/digest/global-route: $(TILE_RESULTS)/4_cts.odb FORCE
	$(call digest,$(TILE_GLOBAL_ROUTE_INPUTS),$(TOOL_VERSIONS))

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_DIR)/digest/global-route
	$(call layout,$(TILE_CONFIG),$(TILE_DIR),do-5_1_grt)

$(TILE_DIR)/digest/route: $(TILE_RESULTS)/5_1_grt.odb FORCE
	$(call digest,$(TILE_ROUTE_INPUTS),$(TOOL_VERSIONS))

$(TILE_RESULTS)/5_route.odb: $(TILE_DIR)/digest/route
	$(call layout,$(TILE_CONFIG),$(TILE_DIR),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The final stage writes the DEF that sign-off and the GDS merge read, since
# OpenROAD cannot read the router's own database.
$(TILE_DIR)/digest/final: $(TILE_RESULTS)/5_route.odb FORCE
	$(call digest,$(TILE_FINAL_INPUTS),$(TOOL_VERSIONS))

$(TILE_RESULTS)/6_final.gds: $(TILE_DIR)/digest/final
	$(call layout,$(TILE_CONFIG),$(TILE_DIR),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# TILE VIEWS

# Each corner's timing view is written in a session of its own, from the
# final constraints without the driving cell, which the timing model would
# otherwise count into every arc. The flow has no typical corner, so its
# libraries are named here.
TILE_VIEWS = $(TILE_DIR)/views
TILE_ABSTRACT = $(TILE_DIR)/abstract
TILE_ABSTRACT_RESULTS = $(TILE_ABSTRACT)/results/asap7/qdec_tile/base

tile-views: $(TILE_VIEWS)/qdec_tile.lef

$(TILE_VIEWS)/qdec_tile.lef: $(TILE_RESULTS)/6_final.gds
	rm -rf $(TILE_ABSTRACT) $(TILE_VIEWS) && mkdir -p $(TILE_ABSTRACT_RESULTS) $(TILE_VIEWS)
	cp $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(TILE_ABSTRACT_RESULTS)/
	grep -v set_driving_cell $(TILE_RESULTS)/6_final.sdc > $(TILE_ABSTRACT_RESULTS)/6_final.sdc
	for corner in slow typ fast; do \
	  $(call layout,$(TILE_CONFIG),$(TILE_ABSTRACT),do-generate_abstract \
	    CORNERS=$$corner 'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES)') \
	    > $(TILE_ABSTRACT)/abstract_$$corner.log 2>&1 || { tail -20 $(TILE_ABSTRACT)/abstract_$$corner.log; exit 1; }; \
	  cp $(TILE_ABSTRACT_RESULTS)/qdec_tile_$$corner.lib $(TILE_VIEWS)/; \
	done
	cp $(TILE_RESULTS)/qdec_tile.pin_order $(TILE_VIEWS)/
	for kind in gds def v spef; do cp $(TILE_RESULTS)/6_final.$$kind $(TILE_VIEWS)/qdec_tile.$$kind; done
	cp $(TILE_RESULTS)/6_final.sdc $(TILE_VIEWS)/qdec_tile.sdc
	cp $(TILE_ABSTRACT_RESULTS)/qdec_tile.lef $(TILE_VIEWS)/

# TILE SIGN-OFF

# Insertion, the clock gates' slew, the SLVT share and utilization are
# targets that sign-off does not judge.
tile-targets: $(TILE_RESULTS)/6_final.gds
	CHECK_DEF=$(TILE_RESULTS)/6_final.def CHECK_SPEF=$(TILE_RESULTS)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
	  scripts/qdec_tile_check_targets

# SIGNOFF_FLAGS=--release adds the release bars to both levels' runs.
SIGNOFF_FLAGS ?=

tile-signoff: $(TILE_VIEWS)/qdec_tile.lef tile-targets
	signoff run signoff/qdec_tile.toml $(SIGNOFF_FLAGS)

# TILE CHECKS

tile-equiv: $(TILE_RESULTS)/3_3_place_gp.odb
	@$(call equivalence,qdec_tile,$(TILE_DIR)/equiv,$<,$(TILE_DIR)/synth/stages,$(TILE_RTL))

tile-early: $(TILE_RESULTS)/3_3_place_gp.odb
	signoff run signoff/qdec_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.def

tile-check: $(TILE_RESULTS)/3_3_place_gp.odb
	CHECK_DEF=$(TILE_RESULTS)/3_3_place_gp.def CHECK_CONFIG=$(TILE_CONFIG) \
	  CHECK_LIMITS=signoff/qdec_tile.limits.toml CHECK_LEFS='$(KIT_LEFS)' scripts/check_floorplan

tile-check-faults: $(TILE_RESULTS)/3_3_place_gp.odb
	CHECK_LIMITS=signoff/qdec_tile.limits.toml CHECK_LEFS='$(KIT_LEFS)' \
	  scripts/check_floorplan_faults $(TILE_RESULTS)/3_3_place_gp.def $(TILE_CONFIG) $(TILE_DIR)/faults

tile-ci: tile-global-place tile-check tile-check-faults tile-equiv tile-early

# The tile with the slot array's clock gate held enabled against the tile.
# It gives no answer within the budget, and the target then fails.
.PHONY: tile-array-gate
tile-array-gate:
	@$(call array_gate_proof,$(TILE_DIR)/array_gate,$(TILE_RTL))

include flow/qdec_top/top.mk
include flow/qdec_tile_fast/tile.mk
include flow/qdec_top_fast/top.mk
include flow/qdec_top_wide/top.mk
include flow/qdec_top_deep/top.mk
include flow/qdec_top_lp/top.mk

# FUNCTION AND DOCUMENTS

CI_DIR = build/ci
DOCUMENTS = README.rst $(wildcard doc/*.rst runs/*.rst tools/README.rst)

.PHONY: model-check docs-check function-check ci

model-check:
	python3 model/test_model.py
	python3 model/make_cases.py --check

docs-check:
	@for document in $(DOCUMENTS); do \
	  python3 -m docutils --halt=warning --report=warning $$document /dev/null || exit 1; \
	done
	@echo "documents: $(words $(DOCUMENTS)) read without warnings"

# The sign-off runs are independent, each in its own out folder, so they
# run side by side: the top's and the tile's mutants, then the benches.
FUNCTION_RUNS = function-top function-tile function-splits function-fast function-locks

.PHONY: $(FUNCTION_RUNS)

function-check: splits-sources fast-sources wide-sources deep-sources lp-sources
	signoff lock
	$(MAKE) --no-print-directory -j3 $(FUNCTION_RUNS)

function-top:
	signoff run signoff/qdec_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/qdec_top_function

function-tile:
	signoff run signoff/qdec_tile.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/qdec_tile_function

function-splits:
	signoff run signoff/qdec_top-splits.toml --only lock,design,bench --out $(CI_DIR)/qdec_top_splits_function

function-fast:
	signoff run signoff/qdec_top_fast.toml --only lock,design,bench --out $(CI_DIR)/qdec_top_fast_function

function-locks:
	signoff run signoff/qdec_top-spine.toml --only lock --out $(CI_DIR)/qdec_top_spine_lock
	signoff run signoff/qdec_tile_fast.toml --only lock --out $(CI_DIR)/qdec_tile_fast_lock
	signoff run signoff/qdec_top_wide.toml --only lock --out $(CI_DIR)/qdec_top_wide_lock
	signoff run signoff/qdec_top_deep.toml --only lock --out $(CI_DIR)/qdec_top_deep_lock
	signoff run signoff/qdec_top_lp.toml --only lock --out $(CI_DIR)/qdec_top_lp_lock

# CI

# The tile is the main partition, so CI takes it through global placement
# and proves that netlist equal to the RTL, in both grades. The released top
# and the wide, deep and clock-gated derivatives go through placement, so
# that the top's constraints are judged on a layout, with their floorplan
# checks and early sign-off, and the derivatives' placed netlists are proved
# equal to their RTL. The tops' layouts are independent and run side by side.
LAYOUT_CI = top-ci top-wide-ci top-deep-ci top-lp-ci

.PHONY: layout-ci
layout-ci: tile-ci tile-fast-ci
	$(MAKE) --no-print-directory -j4 $(LAYOUT_CI)

ci: model-check docs-check scripts-check function-check layout-ci

# The flat timing summary must name the worst path of each session's sorted
# reports: a case with the right names passes, and one that names another
# path must fail.
.PHONY: scripts-check
scripts-check:
	rm -rf $(CI_DIR)/flat_label && mkdir -p $(CI_DIR)/flat_label
	python3 tests/cases/flat_timing_label.py $(CI_DIR)/flat_label

# PICTURES

PICTURE_LEFS = $(KIT_LEFS) $(LIB_DIR)/../../lef/fakeram7_64x28.lef $(LIB_DIR)/../../lef/fakeram7_256x32.lef

# $(call picture,def,png,extra lefs)
picture = QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=0.15 PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
  PICTURE_LEFS='$(PICTURE_LEFS) $(3)' openroad -exit -no_splash scripts/layout_picture.tcl > /dev/null

.PHONY: pictures
pictures: $(TILE_RESULTS)/6_final.def
	$(call picture,$(TILE_RESULTS)/6_final.def,doc/images/qdec_tile.png)
	if [ -f $(SPINE_RESULTS)/6_final.def ]; then \
	  $(call picture,$(SPINE_RESULTS)/6_final.def,doc/images/qdec_top.png,$(TOP_TILE_VIEWS)/qdec_tile.lef); \
	elif [ -f $(SPLITS_RESULTS)/6_final.def ]; then \
	  $(call picture,$(SPLITS_RESULTS)/6_final.def,doc/images/qdec_top.png,$(TOP_TILE_VIEWS)/qdec_tile.lef); \
	elif [ -f $(TOP_ECO_RESULTS)/6_final.def ]; then \
	  $(call picture,$(TOP_ECO_RESULTS)/6_final.def,doc/images/qdec_top.png,$(TOP_TILE_VIEWS)/qdec_tile.lef); \
	else \
	  $(call picture,$(TOP_RESULTS)/3_5_place_dp.def,doc/images/qdec_top.png,$(TOP_TILE_VIEWS)/qdec_tile.lef); \
	fi

# The routed wide top, for its document.
.PHONY: wide-picture
wide-picture: $(WIDE_TOP_ECO_RESULTS)/6_final.gds
	$(call picture,$(WIDE_TOP_ECO_RESULTS)/6_final.def,doc/images/qdec_top_wide.png,$(TOP_TILE_VIEWS)/qdec_tile.lef)

# The routed deep top, for its document.
.PHONY: deep-picture
deep-picture: $(DEEP_TOP_ECO_RESULTS)/6_final.gds
	$(call picture,$(DEEP_TOP_ECO_RESULTS)/6_final.def,doc/images/qdec_top_deep.png,$(TOP_TILE_VIEWS)/qdec_tile.lef $(PLATFORM_DIR)/lef/fakeram7_64x21.lef)

# The routed clock-gated top, for its document.
.PHONY: lp-picture
lp-picture: $(LP_TOP_ECO_RESULTS)/6_final.gds
	$(call picture,$(LP_TOP_ECO_RESULTS)/6_final.def,doc/images/qdec_top_lp.png,$(TOP_TILE_VIEWS)/qdec_tile.lef)

# The routed fast top, for the fast grade's document.
.PHONY: fast-picture
fast-picture: $(FAST_TOP_ECO_RESULTS)/6_final.gds
	$(call picture,$(FAST_TOP_ECO_RESULTS)/6_final.def,doc/images/qdec_top_fast.png,$(FAST_TILE_VIEWS)/qdec_tile.lef)

include scripts/checks.mk
include scripts/views.mk

# SIGN-OFF

# Both levels of release 1.0 from a clean checkout, the tile first because
# the top's level check needs its passing run, then the ECO tops of release
# 1.1 and 1.2, both levels of the fast grade, and the wide, deep and
# clock-gated derivatives, with the equivalence proofs of their final
# netlists and the clock-gated top's proof against release 1.2's RTL. Then
# the project's own checks on the seven tops, and the hand-off views of the
# 1.2 top, of the fast grade and of the three derivatives, which take the
# flat timing reports from the checks. Every step runs, and the target fails
# if any of them did. A top runs its tile's sign-off only when no run is
# newer than the tile's views, so that the whole sequence signs each tile
# off once.
.PHONY: signoff top-signoff splits-signoff spine-signoff top-fast-signoff top-wide-signoff top-deep-signoff top-lp-signoff release
TILE_SIGNOFF_REPORT = build/signoff/qdec_tile/report.json
FAST_TILE_SIGNOFF_REPORT = build/signoff/qdec_tile_fast/report.json
.PRECIOUS: $(TILE_SIGNOFF_REPORT) $(FAST_TILE_SIGNOFF_REPORT)

$(TILE_SIGNOFF_REPORT): $(TILE_VIEWS)/qdec_tile.lef
	$(MAKE) --no-print-directory tile-signoff

$(FAST_TILE_SIGNOFF_REPORT): $(FAST_TILE_VIEWS)/qdec_tile.lef
	$(MAKE) --no-print-directory tile-fast-signoff

top-signoff: top-eco $(TILE_SIGNOFF_REPORT)
	signoff run signoff/qdec_top.toml $(SIGNOFF_FLAGS)

splits-signoff: splits-eco $(TILE_SIGNOFF_REPORT)
	signoff run signoff/qdec_top-splits.toml $(SIGNOFF_FLAGS)

spine-signoff: spine-eco $(TILE_SIGNOFF_REPORT)
	signoff run signoff/qdec_top-spine.toml $(SIGNOFF_FLAGS)

top-fast-signoff: top-fast-eco $(FAST_TILE_SIGNOFF_REPORT)
	signoff run signoff/qdec_top_fast.toml $(SIGNOFF_FLAGS)

top-wide-signoff: top-wide-eco $(TILE_SIGNOFF_REPORT)
	signoff run signoff/qdec_top_wide.toml $(SIGNOFF_FLAGS)

top-deep-signoff: top-deep-eco $(TILE_SIGNOFF_REPORT)
	signoff run signoff/qdec_top_deep.toml $(SIGNOFF_FLAGS)

top-lp-signoff: top-lp-eco $(TILE_SIGNOFF_REPORT)
	signoff run signoff/qdec_top_lp.toml $(SIGNOFF_FLAGS)

signoff:
	@failed=; \
	for target in tile-signoff top-signoff splits-signoff spine-signoff tile-fast-signoff top-fast-signoff \
	  top-wide-signoff top-deep-signoff top-lp-signoff tile-fast-equiv-final top-fast-equiv-final \
	  top-wide-equiv-final top-deep-equiv-final top-lp-equiv-final top-lp-equiv-rtl checks checks-splits \
	  checks-spine checks-fast checks-wide checks-deep checks-lp views views-fast views-wide views-deep \
	  views-lp; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi

# A release is the same sequence with the release bars, so nothing may be
# open at any level.
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# The ECO's added cells, highlighted on the upper half of the ECO top,
# where the register file and the pulse's wire lie.
SPLITS_REPORT = build/qdec_top/reports/asap7/qdec_top/splits/6_0_splits.rpt

.PHONY: splits-picture
splits-picture: $(SPLITS_RESULTS)/6_final.gds
	sed -n '/^ADDED CELLS/,/^REMOVED CELLS/{/CELLS/d;s/^ *\([^ ]*\) .*/\1/p}' $(SPLITS_REPORT) > $(SPLITS_DIR)/added_cells.txt
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=0.2 PICTURE_DEF=$(SPLITS_RESULTS)/6_final.def \
	  PICTURE_PNG=doc/images/qdec_top_splits.png PICTURE_CELLS=$(SPLITS_DIR)/added_cells.txt \
	  PICTURE_AREA='0 150 196.4 313.5' PICTURE_LEFS='$(PICTURE_LEFS) $(TOP_TILE_VIEWS)/qdec_tile.lef' \
	  openroad -gui -exit -no_splash scripts/qdec_eco_picture.tcl > $(SPLITS_DIR)/picture.log 2>&1 \
	  || { tail -5 $(SPLITS_DIR)/picture.log; exit 1; }

# The spine of the 1.2 top, its nets highlighted on the whole top with the
# other wires left out. The nets are those that the spine check finds.
.PHONY: spine-picture
spine-picture: $(SPINE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory check-spine CHECKS=$(SPINE_DIR)/picture
	QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=0.25 PICTURE_DEF=$(SPINE_RESULTS)/6_final.def \
	  PICTURE_PNG=doc/images/qdec_top_spine.png PICTURE_NETS=$(SPINE_DIR)/picture/spine/nets.txt \
	  PICTURE_LEFS='$(PICTURE_LEFS) $(TOP_TILE_VIEWS)/qdec_tile.lef' \
	  openroad -gui -exit -no_splash scripts/qdec_spine_picture.tcl > $(SPINE_DIR)/picture.log 2>&1 \
	  || { tail -5 $(SPINE_DIR)/picture.log; exit 1; }

# The spine's before-and-after table, from the sign-off runs of the 1.1 and
# 1.2 tops: wires from each DEF, resistance and capacitance from each run's
# slow-corner parasitics, and slews, arrivals and slack from flat timing
# sessions at the slow and fast corners with the spine nets listed. The
# nets are those that the spine check finds in the 1.2 top.
SPINE_TABLE = $(SPINE_DIR)/table

.PHONY: spine-table
spine-table:
	$(MAKE) --no-print-directory check-spine CHECKS=$(SPINE_TABLE)
	for top in splits spine; do \
	  $(MAKE) --no-print-directory -j2 flat-timing-func_slow flat-timing-func_fast CHECKS=$(SPINE_TABLE)/$$top \
	    TOP_SIGNOFF=build/signoff/qdec_top-$$top FLAT_NETS=$(SPINE_TABLE)/spine/nets.txt || exit 1; \
	done
	scripts/qdec_spine_table --nets $(SPINE_TABLE)/spine/nets.txt --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --layers '$(SPINE_LAYERS)' \
	  --before 1.1 $(SPLITS_RESULTS)/6_final.def build/signoff/qdec_top-splits/parasitics/SS.spef $(SPINE_TABLE)/splits/flat_timing \
	  --after 1.2 $(SPINE_RESULTS)/6_final.def build/signoff/qdec_top-spine/parasitics/SS.spef $(SPINE_TABLE)/spine/flat_timing \
	  --out runs/qdec_top_spine_table.rst
