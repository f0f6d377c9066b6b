# SPLITS ECO

# Release 1.1 adds the SPLITS counter as a functional ECO on the released
# routed top. The frozen RTL and bench stay as they are, so that the 1.0
# databases still build. The variant's changes are the patches in eco/,
# applied to a copy under build/splits/src.
SPLITS_DIR = build/splits
SPLITS_SRC = $(SPLITS_DIR)/src
SPLITS_PATCHES = $(sort $(wildcard eco/splits_*.patch))
SPLITS_RTL = $(patsubst rtl/%,$(SPLITS_SRC)/rtl/%,$(TOP_RTL))
SPLITS_NETLIST = $(SPLITS_DIR)/synth/qdec_top.v

.PHONY: splits-sources splits-synth

splits-sources: $(SPLITS_SRC)/applied

$(SPLITS_DIR)/digest/sources: FORCE
	$(call digest,$(sort $(wildcard rtl/*.sv tb/*.sv tb/netlist/*.sv)) $(SPLITS_PATCHES))

$(SPLITS_SRC)/applied: $(SPLITS_DIR)/digest/sources
	rm -rf $(SPLITS_SRC) && mkdir -p $(SPLITS_SRC)
	cp -r rtl tb $(SPLITS_SRC)/
	for patch in $(SPLITS_PATCHES); do patch -d $(SPLITS_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	echo $(SPLITS_PATCHES) > $@

# SYNTHESIS

# The patched RTL goes through the release's synthesis script and settings.
splits-synth: $(SPLITS_NETLIST)

$(SPLITS_DIR)/digest/synth: $(SPLITS_SRC)/applied $(TOP_TILE_VIEWS)/qdec_tile.lef FORCE
	$(call digest,$(SPLITS_RTL) $(TOP_SDCS) tools/synth.tcl $(TOP_TILE_VIEWS)/qdec_tile_slow.lib,$(SYNTH_SETTINGS) $(TOOL_VERSIONS))

$(SPLITS_NETLIST): $(SPLITS_DIR)/digest/synth
	$(call synthesize,qdec_top,$(SPLITS_DIR)/synth,$(TOP_SDC),$(SPLITS_RTL),$(SPLITS_DIR)/logs/synth.log,$(TOP_MACRO_LIBS))

# ECO STAGE

# The variant starts from the released routed top, the final database of
# the closure ECO. Its netlist and cell places are written first, the cone
# copy compares that netlist with the new synthesis and writes the plan, and
# the stage script applies the plan, places, stitches, repairs and routes.
SPLITS_RESULTS = $(TOP_DIR)/results/asap7/qdec_top/splits
SPLITS_START = $(TOP_ECO_RESULTS)/6_final.odb
SPLITS_LIBS = $(CELL_LIBS) $(TOP_RAM_LIBS) $(TOP_TILE_VIEWS)/qdec_tile_slow.lib
SPLITS_VARIANT = FLOW_VARIANT=splits SPLITS_DESIGN=$(abspath $(SPLITS_START))

.PHONY: splits-plan splits-eco

splits-plan: $(SPLITS_RESULTS)/splits_plan.tsv
splits-eco: $(SPLITS_RESULTS)/6_final.gds

$(SPLITS_DIR)/digest/plan: $(SPLITS_NETLIST) $(TOP_ECO_RESULTS)/6_final.gds FORCE
	$(call digest,$(SPLITS_START) $(SPLITS_NETLIST) flow/qdec_top/splits_start.tcl scripts/qdec_eco_cones,$(TOOL_VERSIONS))

$(SPLITS_RESULTS)/splits_plan.tsv: $(SPLITS_DIR)/digest/plan
	$(call layout,$(TOP_CONFIG),$(TOP_DIR),run $(SPLITS_VARIANT) RUN_SCRIPT=$(abspath flow/qdec_top/splits_start.tcl) \
	  RUN_LOG_NAME_STEM=6_0_splits_start)
	scripts/qdec_eco_cones --start $(SPLITS_RESULTS)/splits_start.v --new $(SPLITS_NETLIST) \
	  --places $(SPLITS_RESULTS)/splits_places.tsv $(addprefix --liberty ,$(SPLITS_LIBS)) \
	  --hold scan_en --hold test_mode --inserted scan_out --prefix eco_splits_ \
	  --plan $@.new --report $(SPLITS_RESULTS)/splits_cones.txt
	mv $@.new $@

SPLITS_ECO_INPUTS = $(SPLITS_RESULTS)/splits_plan.tsv $(TOP_ECO_RESULTS)/6_final.spef $(TOP_SDCS) $(TOP_CONFIG) \
  flow/qdec_top/splits.tcl flow/qdec_top/before_final_report.tcl flow/common/after_final.tcl \
  flow/common/report_stage.tcl flow/common/report_clock.tcl flow/common/pin_order.tcl

$(SPLITS_DIR)/digest/eco: $(SPLITS_RESULTS)/splits_plan.tsv FORCE
	$(call digest,$(SPLITS_ECO_INPUTS),$(TOOL_VERSIONS))

$(SPLITS_RESULTS)/6_final.gds: $(SPLITS_DIR)/digest/eco
	$(call layout,$(TOP_CONFIG),$(TOP_DIR),run $(SPLITS_VARIANT) RUN_SCRIPT=$(abspath flow/qdec_top/splits.tcl) \
	  RUN_LOG_NAME_STEM=6_0_splits SPLITS_PLAN=$(abspath $(SPLITS_RESULTS)/splits_plan.tsv) \
	  SPLITS_PARASITICS=$(abspath $(TOP_ECO_RESULTS)/6_final.spef))
	cp $(SPLITS_RESULTS)/6_1_fill.sdc $(SPLITS_RESULTS)/6_final.sdc
	$(call layout,$(TOP_CONFIG),$(TOP_DIR),do-6_report do-gds FLOW_VARIANT=splits)

# CHECKS

# The equivalence job proves the ECO netlist equal to the patched RTL, with
# the SRAMs and tiles compared at their pins.
.PHONY: splits-equiv
splits-equiv: $(SPLITS_RESULTS)/6_final.gds
	@$(call equivalence,qdec_top,$(SPLITS_DIR)/equiv,$(SPLITS_RESULTS)/6_final.odb,$(SPLITS_DIR)/synth/stages,$(SPLITS_RTL),$(abspath $(TOP_MACRO_LIBS)),clk pclk)

# FROZEN EXCEPTIONS

# The except list of [frozen] in signoff/qdec_top-splits.toml, printed from
# the stage's report: the registers that the stage added, which the clock
# tree check counts, and the cells that it removed, which the placement
# check counts, in the report's order and without the database's escapes.
.PHONY: splits-frozen-except
splits-frozen-except: $(SPLITS_RESULTS)/6_final.gds
	@awk '/^ADDED CELLS/ { part = "added"; next } /^REMOVED CELLS/ { part = "removed"; next } /^[A-Z]/ { part = ""; next } \
	  part == "added" && $$2 ~ /^(SDF|DFF)/ { print $$1 } part == "removed" { print $$1 }' \
	  $(TOP_DIR)/reports/asap7/qdec_top/splits/6_0_splits.rpt | sed 's/\\//g; s/.*/  "&",/'
