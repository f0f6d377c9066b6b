# TOP ECO

# The ECO is a flow variant of its own on the routed top. Its script writes
# the variant's fill database, and the flow's final report and GDS merge then
# run on that as on the main layout, the tiles' GDS included.
TOP_ECO_RESULTS = $(TOP_DIR)/results/asap7/qdec_top/eco
TOP_ECO_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TOP_SDCS) $(TOP_CONFIG) \
  $(TILE_VIEWS)/qdec_tile.gds flow/qdec_top/eco.tcl flow/qdec_top/before_final_report.tcl \
  flow/common/after_final.tcl flow/common/report_stage.tcl flow/common/report_clock.tcl flow/common/pin_order.tcl

.PHONY: top-eco
top-eco: $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_DIR)/digest/eco: $(TOP_RESULTS)/6_final.gds FORCE
	$(call digest,$(TOP_ECO_INPUTS),$(TOOL_VERSIONS))

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_DIR)/digest/eco
	$(call layout,$(TOP_CONFIG),$(TOP_DIR),run FLOW_VARIANT=eco RUN_SCRIPT=$(abspath flow/qdec_top/eco.tcl) \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_DESIGN=$(abspath $(TOP_RESULTS)/6_final.odb) \
	  ECO_PARASITICS=$(abspath $(TOP_RESULTS)/6_final.spef))
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(call layout,$(TOP_CONFIG),$(TOP_DIR),do-6_report do-gds FLOW_VARIANT=eco)
