# SPINE ECO

# Release 1.2 puts the top's clock spine on a non-default rule as a
# metal-only ECO on release 1.1's routed top: the spine nets lose their wires,
# take the rule and the upper layers, and are routed anew. No cell changes.
SPINE_DIR = build/spine
SPINE_NAME ?= spine
SPINE_RESULTS = $(TOP_DIR)/results/asap7/qdec_top/$(SPINE_NAME)
SPINE_REPORTS = $(TOP_DIR)/reports/asap7/qdec_top/$(SPINE_NAME)
SPINE_START = $(SPLITS_RESULTS)/6_final.odb
SPINE_PARASITICS = $(SPLITS_RESULTS)/6_final.spef
SPINE_LAYERS = M6 M7
SPINE_RULE ?= spaced
SPINE_VARIANT = FLOW_VARIANT=$(SPINE_NAME) SPINE_ROUTER_STEPS=$(abspath tools/spine_route.tcl) SPINE_DESIGN=$(abspath $(SPINE_START)) SPINE_LAYERS='$(SPINE_LAYERS)' SPINE_RULE=$(SPINE_RULE)
SPINE_COMMON = flow/qdec_top/spine_nets.tcl flow/qdec_top/spine_figures.tcl tools/spine_route.tcl

.PHONY: spine-groute spine-eco

# GLOBAL ROUTE

# The rule is made and the spine routed globally; the stage's report gives
# the guides, the neighbours that moved and the estimated timing, to be read
# before the detailed route.
spine-groute: $(SPINE_RESULTS)/6_0_spine_groute.odb

SPINE_GROUTE_INPUTS = $(SPINE_START) $(SPINE_PARASITICS) $(TOP_SDCS) $(TOP_CONFIG) flow/qdec_top/spine_groute.tcl $(SPINE_COMMON)

$(SPINE_DIR)/digest/$(SPINE_NAME)_groute: $(SPLITS_RESULTS)/6_final.gds FORCE
	$(call digest,$(SPINE_GROUTE_INPUTS),$(SPINE_LAYERS) $(SPINE_RULE) $(TOOL_VERSIONS))

$(SPINE_RESULTS)/6_0_spine_groute.odb: $(SPINE_DIR)/digest/$(SPINE_NAME)_groute
	$(call layout,$(TOP_CONFIG),$(TOP_DIR),run $(SPINE_VARIANT) RUN_SCRIPT=$(abspath flow/qdec_top/spine_groute.tcl) \
	  RUN_LOG_NAME_STEM=6_0_spine_groute SPINE_PARASITICS=$(abspath $(SPINE_PARASITICS)))

# DETAILED ROUTE

# The spine is routed in detail, extracted, and the cells and wires are
# compared with release 1.1; the flow's final report and GDS merge then run
# on the variant as on the main layout.
spine-eco: $(SPINE_RESULTS)/6_final.gds

SPINE_ECO_INPUTS = $(SPINE_RESULTS)/6_0_spine_groute.odb flow/qdec_top/spine.tcl $(SPINE_COMMON) \
  flow/qdec_top/before_final_report.tcl flow/common/after_final.tcl flow/common/report_stage.tcl \
  flow/common/report_clock.tcl flow/common/pin_order.tcl

$(SPINE_DIR)/digest/$(SPINE_NAME)_eco: $(SPINE_RESULTS)/6_0_spine_groute.odb FORCE
	$(call digest,$(SPINE_ECO_INPUTS),$(TOOL_VERSIONS))

$(SPINE_RESULTS)/6_final.gds: $(SPINE_DIR)/digest/$(SPINE_NAME)_eco
	$(call layout,$(TOP_CONFIG),$(TOP_DIR),run $(SPINE_VARIANT) RUN_SCRIPT=$(abspath flow/qdec_top/spine.tcl) \
	  RUN_LOG_NAME_STEM=6_0_spine SPINE_GROUTE=$(abspath $(SPINE_RESULTS)/6_0_spine_groute.odb) \
	  SPINE_STATE=$(abspath $(SPINE_RESULTS)/spine_start.tsv))
	cp $(SPINE_RESULTS)/6_1_fill.sdc $(SPINE_RESULTS)/6_final.sdc
	$(call layout,$(TOP_CONFIG),$(TOP_DIR),do-6_report do-gds FLOW_VARIANT=$(SPINE_NAME))
