# PROJECT CHECKS

# These cover what sign-off does not judge. They read each level's final
# netlist and parasitics from its sign-off out folder, and its DEF and scan
# chain order from the flow's results.
CHECKS ?= build/checks
TILE_SIGNOFF ?= build/signoff/qdec_tile
TOP_SIGNOFF ?= build/signoff/qdec_top
TILE_FINAL_NETLIST ?= $(TILE_SIGNOFF)/layout/final.v
TOP_FINAL_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
TILE_FINAL_DEF ?= build/qdec_tile/results/asap7/qdec_tile/base/6_final.def
TOP_FINAL_DEF ?= build/qdec_top/results/asap7/qdec_top/eco/6_final.def
TILE_CHAINS ?= build/qdec_tile/results/asap7/qdec_tile/base/scan_chains.txt
TOP_CHAINS ?= build/qdec_top/results/asap7/qdec_top/base/scan_chains.txt
TILE_LEF ?= build/qdec_tile/views/qdec_tile.lef

# Each level's mode constraints are the stem's _func.sdc and _shift.sdc. A
# miss is reported under a key that starts with the level's name.
TILE_CONSTRAINTS ?= constraints/qdec_tile
TOP_CONSTRAINTS ?= constraints/qdec_top
TILE_KEY ?= qdec_tile
TOP_KEY ?= qdec_top

CHECK_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(TILE_LEF)
CHECK_RAM_MODELS = models/qdec_sram_fault_pkg.sv models/fakeram7_64x28.sv models/fakeram7_256x32.sv

CHECK_TARGETS = check-scan check-reset check-flat-timing check-utilization check-slvt check-ir

.PHONY: checks $(CHECK_TARGETS)
.PHONY: check-scan-tile check-scan-top check-reset-tile check-reset-top check-slvt-tile check-slvt-top

# Every check runs, and the target fails if any of them did.
checks:
	@failed=; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

# NETLIST SIMULATION

# $(call run_bench,folder,bench,result word,key)
define run_bench
	@$(call simulate,$(1)/files.f,$(2),1,$(1)/sim.log); status=$$?; \
	summary=$$(grep -h "^$(3): [0-9]" $(1)/sim.log | tail -1); \
	echo "$$summary"; \
	if [ $$status -ne 0 ] || ! grep -q "^$(3) passed" $(1)/sim.log; then \
	  tail -15 $(1)/sim.log; \
	  echo "MISS $(4) $${summary#*: }"; \
	  exit 1; \
	fi
endef

check-scan: check-scan-tile check-scan-top

check-scan-tile:
	rm -rf $(CHECKS)/scan_tile
	scripts/qdec_check_sim_inputs --out $(CHECKS)/scan_tile --platform $(PLATFORM_DIR) \
	  --netlist $(TILE_FINAL_NETLIST) --chains $(TILE_CHAINS) --bench qdec_tile_scan_tb \
	  tb/netlist/qdec_scan_checker.sv tb/netlist/qdec_tile_scan_tb.sv
	$(call run_bench,$(CHECKS)/scan_tile,qdec_tile_scan_tb,scan shift,$(TILE_KEY)_scan_shift)

check-scan-top:
	rm -rf $(CHECKS)/scan_top
	scripts/qdec_check_sim_inputs --out $(CHECKS)/scan_top --platform $(PLATFORM_DIR) \
	  --netlist $(TILE_FINAL_NETLIST) --netlist $(TOP_FINAL_NETLIST) \
	  --chains $(TOP_CHAINS) --tile-chains $(TILE_CHAINS) --bench qdec_top_scan_tb \
	  $(CHECK_RAM_MODELS) tb/netlist/qdec_scan_checker.sv tb/netlist/qdec_top_scan_tb.sv
	$(call run_bench,$(CHECKS)/scan_top,qdec_top_scan_tb,scan shift,$(TOP_KEY)_scan_shift)

check-reset: check-reset-tile check-reset-top

TOP_RESET_BENCH ?= tb/netlist/qdec_top_reset_tb.sv

check-reset-tile:
	rm -rf $(CHECKS)/reset_tile
	scripts/qdec_check_sim_inputs --out $(CHECKS)/reset_tile --platform $(PLATFORM_DIR) \
	  --netlist $(TILE_FINAL_NETLIST) tb/netlist/qdec_tile_reset_tb.sv
	$(call run_bench,$(CHECKS)/reset_tile,qdec_tile_reset_tb,reset,$(TILE_KEY)_reset_unknown)

check-reset-top:
	rm -rf $(CHECKS)/reset_top
	scripts/qdec_check_sim_inputs --out $(CHECKS)/reset_top --platform $(PLATFORM_DIR) \
	  --netlist $(TILE_FINAL_NETLIST) --netlist $(TOP_FINAL_NETLIST) \
	  $(CHECK_RAM_MODELS) $(TOP_RESET_BENCH)
	$(call run_bench,$(CHECKS)/reset_top,qdec_top_reset_tb,reset,$(TOP_KEY)_reset_unknown)

# FLAT TIMING

# Each mode and corner is timed in a session of its own. The sessions are
# independent, so make -j4 runs them side by side.
FLAT_SESSIONS = $(foreach mode,func shift,$(foreach corner,slow fast,flat-timing-$(mode)_$(corner)))

.PHONY: $(FLAT_SESSIONS)

$(FLAT_SESSIONS): flat-timing-%:
	rm -rf $(CHECKS)/flat_timing/$* && mkdir -p $(CHECKS)/flat_timing/$*
	CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) \
	CHECK_SDC=$(TOP_CONSTRAINTS)_$(word 1,$(subst _, ,$*)).sdc \
	CHECK_WORK=$(CHECKS)/flat_timing/$* PLATFORM_DIR=$(PLATFORM_DIR) \
	CHECK_TILE_NETLIST=$(TILE_FINAL_NETLIST) CHECK_TOP_NETLIST=$(TOP_FINAL_NETLIST) \
	CHECK_TILE_SPEF=$(TILE_SIGNOFF)/parasitics/$(if $(findstring slow,$*),SS,FF).spef \
	CHECK_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(if $(findstring slow,$*),SS,FF).spef FLAT_NETS=$(FLAT_NETS) \
	  sta -no_splash -exit scripts/qdec_check_flat_timing.tcl > $(CHECKS)/flat_timing/$*.log 2>&1 \
	  || { tail -20 $(CHECKS)/flat_timing/$*.log; exit 1; }

check-flat-timing: $(FLAT_SESSIONS)
	scripts/qdec_check_flat_timing $(CHECKS)/flat_timing --key $(TOP_KEY)

# LAYOUT TARGETS

check-utilization:
	scripts/qdec_check_layout utilization $(TILE_KEY) $(TILE_FINAL_DEF) $(CHECK_CELL_LEFS)

check-slvt: check-slvt-tile check-slvt-top

check-slvt-tile:
	scripts/qdec_check_layout slvt $(TILE_KEY) $(TILE_FINAL_DEF) $(CHECK_CELL_LEFS)

check-slvt-top:
	scripts/qdec_check_layout slvt $(TOP_KEY) $(TOP_FINAL_DEF) $(CHECK_CELL_LEFS) $(CHECK_MACRO_LEFS)

# The tile's own drop is added to the top's drop at each tile placement.
# The table is written to the checks' folder, and runs/ keeps a copy.
check-ir:
	scripts/qdec_check_ir --tile-run $(TILE_SIGNOFF) --top-run $(TOP_SIGNOFF) --top-def $(TOP_FINAL_DEF) \
	  --key $(TOP_KEY) --table $(CHECKS)/ir_placements.rst

# IR MAPS

# Each map shows one rail of one level at 1.25 times the workload's power,
# from the level's sign-off run. The tile's map is binned at its row height,
# which is coarse enough to close the gaps between the cells' supply pins.
IR_MAPS = $(VIEWS)/ir
IR_MAP_LEFS = --lef $(TILE_LEF) --lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef --lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

.PHONY: ir-maps

ir-maps:
	for rail in VDD VSS; do \
	  scripts/qdec_ir_map --run $(TOP_SIGNOFF) --rail $$rail --def $(TOP_FINAL_DEF) $(IR_MAP_LEFS) \
	    --out $(IR_MAPS)/qdec_top_$$rail.png || exit 1; \
	  scripts/qdec_ir_map --run $(TILE_SIGNOFF) --rail $$rail --def $(TILE_FINAL_DEF) --bin 0.27 --height 640 \
	    --out $(IR_MAPS)/qdec_tile_$$rail.png || exit 1; \
	done

# RELEASE 1.1

# The ECO top takes the same checks as the released one, on its own
# netlist, chain record, layout and sign-off run. The tile is unchanged, so
# its checks are not repeated.
SPLITS_CHECK_SETTINGS = CHECKS=build/checks/splits TOP_SIGNOFF=build/signoff/qdec_top-splits \
  TOP_FINAL_DEF=$(SPLITS_RESULTS)/6_final.def TOP_CHAINS=$(SPLITS_RESULTS)/scan_chains.txt
SPLITS_CHECK_TARGETS = check-scan-top check-reset-top check-flat-timing check-slvt-top check-ir

.PHONY: checks-splits

checks-splits:
	@failed=; \
	for target in $(SPLITS_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target $(SPLITS_CHECK_SETTINGS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks of the ECO top failed:$$failed"; exit 1; fi

# SPINE RULE

# The spine nets of a routed top must carry the spine's rule, and their
# wires on the rule's layers must keep its width and spacing. SPINE_CHECK_DB
# names the database; the release 1.1 top, which has no rule, fails it.
SPINE_CHECK_DB ?= $(SPINE_RESULTS)/6_final.odb
SPINE_CELL = $(shell sed -n 's/^export CLOCK_SPINE_CELL = //p' flow/qdec_top/config.mk)
SPINE_TAPER_UM = 1.0

.PHONY: check-spine

check-spine:
	rm -rf $(CHECKS)/spine && mkdir -p $(CHECKS)/spine
	CHECK_DB=$(SPINE_CHECK_DB) CHECK_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	CHECK_LAYERS='$(SPINE_LAYERS)' CHECK_RULE=$(SPINE_RULE) CHECK_CELL=$(SPINE_CELL) \
	CHECK_TAPER_UM=$(SPINE_TAPER_UM) CHECK_REPORT=$(CHECKS)/spine/spine.rpt CHECK_SCRIPTS=flow/qdec_top \
	  $(call layout_session,scripts/qdec_check_spine.tcl,$(CHECKS)/spine/check.log)
	@tail -1 $(CHECKS)/spine/spine.rpt

# RELEASE 1.2

# The metal-only ECO top takes the same checks on its own sign-off run and
# layout. Its netlist and chains are release 1.1's, so the chain record is
# that of the 1.1 stage. The spine rule check runs with them.
SPINE_CHECK_SETTINGS = CHECKS=build/checks/spine_top TOP_SIGNOFF=build/signoff/qdec_top-spine \
  TOP_FINAL_DEF=$(SPINE_RESULTS)/6_final.def TOP_CHAINS=$(SPLITS_RESULTS)/scan_chains.txt \
  FLAT_NETS=build/checks/spine_top/spine/nets.txt
SPINE_CHECK_TARGETS = check-spine check-scan-top check-reset-top check-flat-timing check-slvt-top check-ir

.PHONY: checks-spine

checks-spine:
	@failed=; \
	for target in $(SPINE_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target $(SPINE_CHECK_SETTINGS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks of the 1.2 top failed:$$failed"; exit 1; fi

# RELEASE 2.0

# The 1.25 GHz grade takes every check at both levels, on its own netlists,
# chain records, layouts, sign-off runs and mode constraints. Its top carries
# the spine rule from the first route, so the spine check runs first and
# names the nets that the flat timing records.
FAST_CHECKS = build/checks/fast
FAST_CHECK_SETTINGS = CHECKS=$(FAST_CHECKS) \
  TILE_SIGNOFF=build/signoff/qdec_tile_fast TOP_SIGNOFF=build/signoff/qdec_top_fast \
  TILE_FINAL_DEF=$(FAST_TILE_RESULTS)/6_final.def TOP_FINAL_DEF=$(FAST_TOP_ECO_RESULTS)/6_final.def \
  TILE_CHAINS=$(FAST_TILE_RESULTS)/scan_chains.txt TOP_CHAINS=$(FAST_TOP_RESULTS)/scan_chains.txt \
  TILE_LEF=$(FAST_TILE_VIEWS)/qdec_tile.lef \
  TILE_CONSTRAINTS=constraints/qdec_tile_fast TOP_CONSTRAINTS=constraints/qdec_top_fast \
  TILE_KEY=qdec_tile_fast TOP_KEY=qdec_top_fast \
  SPINE_CHECK_DB=$(FAST_TOP_ECO_RESULTS)/6_final.odb FLAT_NETS=$(FAST_CHECKS)/spine/nets.txt \
  SPINE_LAYERS='$(FAST_SPINE_LAYERS)' SPINE_RULE=$(FAST_SPINE_RULE)
FAST_SPINE_LAYERS = $(shell sed -n 's/^export SPINE_LAYERS = //p' $(FAST_TOP_CONFIG))
FAST_SPINE_RULE = $(shell sed -n 's/^export SPINE_RULE = //p' $(FAST_TOP_CONFIG))
FAST_CHECK_TARGETS = check-spine $(CHECK_TARGETS)

.PHONY: checks-fast

checks-fast:
	@failed=; \
	for target in $(FAST_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target $(FAST_CHECK_SETTINGS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks of the fast grade failed:$$failed"; exit 1; fi

# RELEASE 3.0

# The wide derivative takes the top's checks on its own netlist, chain
# record, layout and sign-off run, around the released tile, whose checks
# are not repeated. The spine check runs first and names the nets that the
# flat timing records, and the floorplan check reads the final layout.
WIDE_CHECKS = build/checks/wide
WIDE_CHECK_SETTINGS = CHECKS=$(WIDE_CHECKS) TOP_SIGNOFF=build/signoff/qdec_top_wide \
  TOP_FINAL_DEF=$(WIDE_TOP_ECO_RESULTS)/6_final.def TOP_CHAINS=$(WIDE_TOP_RESULTS)/scan_chains.txt \
  TOP_KEY=qdec_top_wide SPINE_CHECK_DB=$(WIDE_TOP_ECO_RESULTS)/6_final.odb FLAT_NETS=$(WIDE_CHECKS)/spine/nets.txt \
  SPINE_LAYERS='$(WIDE_SPINE_LAYERS)' SPINE_RULE=$(WIDE_SPINE_RULE)
WIDE_SPINE_LAYERS = $(shell sed -n 's/^export SPINE_LAYERS = //p' $(WIDE_TOP_CONFIG))
WIDE_SPINE_RULE = $(shell sed -n 's/^export SPINE_RULE = //p' $(WIDE_TOP_CONFIG))
WIDE_CHECK_TARGETS = check-spine check-scan-top check-reset-top check-flat-timing check-slvt-top check-ir check-floorplan-wide

.PHONY: checks-wide check-floorplan-wide

check-floorplan-wide:
	scripts/qdec_top_check_floorplan $(WIDE_TOP_ECO_RESULTS)/6_final.def $(WIDE_TOP_CHECK_INPUTS)

checks-wide:
	@failed=; \
	for target in $(WIDE_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target $(WIDE_CHECK_SETTINGS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks of the wide top failed:$$failed"; exit 1; fi

# RELEASE 4.0

# The deep derivative takes the same checks as the wide top, with the close
# queue's SRAM among the macros.
DEEP_CHECKS = build/checks/deep
DEEP_CHECK_SETTINGS = CHECKS=$(DEEP_CHECKS) TOP_SIGNOFF=build/signoff/qdec_top_deep \
  TOP_FINAL_DEF=$(DEEP_TOP_ECO_RESULTS)/6_final.def TOP_CHAINS=$(DEEP_TOP_RESULTS)/scan_chains.txt \
  TOP_KEY=qdec_top_deep TOP_CONSTRAINTS=constraints/qdec_top_deep SPINE_CHECK_DB=$(DEEP_TOP_ECO_RESULTS)/6_final.odb FLAT_NETS=$(DEEP_CHECKS)/spine/nets.txt \
  SPINE_LAYERS='$(DEEP_SPINE_LAYERS)' SPINE_RULE=$(DEEP_SPINE_RULE) \
  CHECK_RAM_MODELS='$(CHECK_RAM_MODELS) models/fakeram7_64x21.sv' \
  CHECK_MACRO_LEFS='$(CHECK_MACRO_LEFS) $(PLATFORM_DIR)/lef/fakeram7_64x21.lef'
DEEP_SPINE_LAYERS = $(shell sed -n 's/^export SPINE_LAYERS = //p' $(DEEP_TOP_CONFIG))
DEEP_SPINE_RULE = $(shell sed -n 's/^export SPINE_RULE = //p' $(DEEP_TOP_CONFIG))
DEEP_CHECK_TARGETS = check-spine check-scan-top check-reset-top check-flat-timing check-slvt-top check-ir check-floorplan-deep

.PHONY: checks-deep check-floorplan-deep

check-floorplan-deep:
	scripts/qdec_top_check_floorplan $(DEEP_TOP_ECO_RESULTS)/6_final.def $(DEEP_TOP_CHECK_INPUTS)

checks-deep:
	@failed=; \
	for target in $(DEEP_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target $(DEEP_CHECK_SETTINGS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks of the deep top failed:$$failed"; exit 1; fi

# RELEASE 5.0

# The clock-gated derivative takes the same checks as the deep top, with its
# own reset bench, which also checks the clock gates' enables and outputs.
LP_CHECKS = build/checks/lp
LP_CHECK_SETTINGS = CHECKS=$(LP_CHECKS) TOP_SIGNOFF=build/signoff/qdec_top_lp \
  TOP_FINAL_DEF=$(LP_TOP_ECO_RESULTS)/6_final.def TOP_CHAINS=$(LP_TOP_RESULTS)/scan_chains.txt \
  TOP_KEY=qdec_top_lp SPINE_CHECK_DB=$(LP_TOP_ECO_RESULTS)/6_final.odb FLAT_NETS=$(LP_CHECKS)/spine/nets.txt \
  SPINE_LAYERS='$(LP_SPINE_LAYERS)' SPINE_RULE=$(LP_SPINE_RULE) \
  TOP_RESET_BENCH=$(LP_SRC)/tb/netlist/qdec_top_reset_tb.sv
LP_SPINE_LAYERS = $(shell sed -n 's/^export SPINE_LAYERS = //p' $(LP_TOP_CONFIG))
LP_SPINE_RULE = $(shell sed -n 's/^export SPINE_RULE = //p' $(LP_TOP_CONFIG))
LP_CHECK_TARGETS = check-lp-gates check-spine check-scan-top check-reset-top check-flat-timing check-slvt-top check-ir \
  check-floorplan-lp

.PHONY: checks-lp check-floorplan-lp check-lp-gates

# The bench's lockstep run with the gate check, which counts every gate's
# edges against release 1.2's load conditions. The sign-off's bench runs it
# without the check, which reaches into the design.
LP_GATE_CHECK = $(LP_CHECKS)/gates
LP_BENCH_RTL = $(addprefix $(LP_SRC)/rtl/qdec_,sync.sv reset_sync.sv clock_gate.sv fifo.sv sram_64x28.sv \
  sram_256x32.sv slot.sv tile.sv apb_bridge.sv regs.sv bist.sv event_encoder.sv extractor.sv distributor.sv \
  collector.sv readout.sv top.sv)
LP_BENCH_REFERENCE = $(patsubst $(LP_SRC)/rtl/qdec_%,$(LP_SRC)/ref/qdec_ref_%,$(LP_BENCH_RTL))

check-lp-gates: lp-sources
	rm -rf $(LP_GATE_CHECK)
	scripts/qdec_check_sim_inputs --out $(LP_GATE_CHECK) --platform $(PLATFORM_DIR) \
	  $(addprefix --netlist ,$(LP_BENCH_RTL)) $(CHECK_RAM_MODELS) $(LP_SRC)/tb/qdec_tb_model_pkg.sv \
	  $(LP_SRC)/tb/qdec_tb_gates.sv $(LP_BENCH_REFERENCE) $(LP_SRC)/tb/qdec_tb.sv
	printf '%s\n' --timescale 1ns/1ps +test=lockstep +seed=13 >> $(LP_GATE_CHECK)/files.f
	@$(call simulate,$(LP_GATE_CHECK)/files.f,qdec_tb,13,$(LP_GATE_CHECK)/sim.log); status=$$?; \
	grep -h "^FIGURE lockstep" $(LP_GATE_CHECK)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(LP_GATE_CHECK)/sim.log; then \
	  grep -h "BENCH FAIL" $(LP_GATE_CHECK)/sim.log | head -5; tail -5 $(LP_GATE_CHECK)/sim.log; \
	  echo "MISS qdec_top_lp_gating the lockstep run's gate check failed"; \
	  exit 1; \
	fi

check-floorplan-lp:
	scripts/qdec_top_check_floorplan $(LP_TOP_ECO_RESULTS)/6_final.def $(LP_TOP_CHECK_INPUTS)

checks-lp: lp-sources
	@failed=; \
	for target in $(LP_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target $(LP_CHECK_SETTINGS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks of the clock-gated top failed:$$failed"; exit 1; fi

# GLOBAL ROUTE PARASITICS

# The released top's global route estimate against its sign-off extraction,
# net by net. GROUTE_SETTINGS names layer values sourced after the platform's.
GROUTE_WORK = build/checks/groute
GROUTE_SETTINGS ?=

.PHONY: groute-compare
groute-compare:
	rm -rf $(GROUTE_WORK) && mkdir -p $(GROUTE_WORK)
	PLATFORM_DIR=$(PLATFORM_DIR) \
	COMPARE_GRT_DB=$(TOP_RESULTS)/5_1_grt.odb COMPARE_GRT_SDC=$(TOP_RESULTS)/5_1_grt.sdc \
	COMPARE_ROUTED_DEF=$(SPINE_RESULTS)/6_final.def \
	COMPARE_SPEF=build/signoff/qdec_top-spine/parasitics/SS.spef \
	COMPARE_SIGNOFF_REPORT=build/signoff/qdec_top-spine/report.json \
	COMPARE_TILE_LIB=$(TILE_VIEWS)/qdec_tile_slow.lib \
	COMPARE_WORK=$(abspath $(GROUTE_WORK)) $(if $(GROUTE_SETTINGS),COMPARE_SETTINGS=$(abspath $(GROUTE_SETTINGS))) \
	  $(call layout_session,scripts/qdec_groute_compare.tcl,$(GROUTE_WORK)/compare.log)
	@cat $(GROUTE_WORK)/summary.rpt

# TEST CLOCK SKEW

# Shift-mode hold at FF of the paths between the registers behind the clk
# pin and those behind the pclk pin, for each delivered top. The tester's
# clock may put that much skew between the two pins. Each top is read from
# the netlist and parasitics that its sign-off run judged.
CROSS_SIGNOFF ?= build/signoff
CROSS_WORK = build/checks/crossing
CROSS_TOPS = qdec_top qdec_top_fast qdec_top_wide qdec_top_deep qdec_top_lp
cross_sdc = constraints/$(if $(filter qdec_top_fast qdec_top_deep,$(1)),$(1),qdec_top)_shift.sdc
cross_libs = $(if $(filter qdec_top_fast,$(1)),$(FAST_TILE_VIEWS),$(TILE_VIEWS))/qdec_tile_fast.lib \
  $(if $(filter qdec_top_deep,$(1)),$(DEEP_RAM_LIBS),$(TOP_RAM_LIBS))

.PHONY: crossing-hold $(addprefix crossing-hold-,$(CROSS_TOPS))

$(addprefix crossing-hold-,$(CROSS_TOPS)): crossing-hold-%:
	rm -rf $(CROSS_WORK)/$* && mkdir -p $(CROSS_WORK)/$*
	CROSS_WORK=$(CROSS_WORK)/$* PLATFORM_DIR=$(PLATFORM_DIR) CROSS_SDC=$(call cross_sdc,$*) \
	CROSS_NETLIST=$(CROSS_SIGNOFF)/$*/layout/final.v CROSS_SPEF=$(CROSS_SIGNOFF)/$*/parasitics/FF.spef \
	CROSS_MACRO_LIBS='$(call cross_libs,$*)' \
	  sta -no_splash -exit scripts/qdec_crossing_hold.tcl > $(CROSS_WORK)/$*.log 2>&1 \
	  || { tail -20 $(CROSS_WORK)/$*.log; exit 1; }

crossing-hold: $(addprefix crossing-hold-,$(CROSS_TOPS))
	@for top in $(CROSS_TOPS); do sed "s/^/$$top /" $(CROSS_WORK)/$$top/result.txt; done
