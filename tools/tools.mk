FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# Slow-corner cell libraries of every Vt, for the equivalence checker
CELL_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

TOOL_VERSIONS := $(shell gatesyn --version; laypnr -version 2>&1 | tail -1; eqcheck --version; poppy --version)

# SYNTHESIS

SYNTH_VT = LVT RVT
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_THREADS = 8
SYNTH_SETTINGS = $(SYNTH_VT) $(SYNTH_DONT_USE)

# $(call synthesize,top,folder,sdc,sources,log,macro libraries)
define synthesize
	rm -rf $(2) && mkdir -p $(2) $(dir $(5))
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VT='$(SYNTH_VT)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_MACRO_LIBS='$(6)' \
	gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }
	@cat $(2)/summary.txt
endef

# LAYOUT

# The flow's own Makefile runs each stage, with the router in place of
# OpenROAD. Stages are named by the flow's do- targets, which run at once
# and in the order given, also where the project's make runs tops side by
# side: each stage reads the one before it.
LAYOUT_THREADS = 8

# $(call layout,config,work,stages)
layout = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
  OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(LAYOUT_THREADS) $(3)

# Scripts in the router's own session, outside the flow: abstracts, written
# constraints and timing reports. Inputs pass through the environment.
SESSION_THREADS = 4

# $(call layout_session,script,log,threads)
layout_session = laypnr -no_splash -no_init -exit -threads $(if $(3),$(3),$(SESSION_THREADS)) $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }

# EQUIVALENCE

EQUIV_THREADS = 4
EQUIV_WALL_S = 1800

# $(call equivalence,top,folder,database,stages,sources[,macro libraries,clocks])
equivalence = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) CELL_LIBS='$(CELL_LIBS)' \
  EQUIV_MACRO_LIBS='$(6)' EQUIV_CLOCKS='$(7)' tools/equiv.sh $(1) $(2) $(3) $(4) $(5)

# SIMULATION

SIM_THREADS = 4

# $(call simulate,file_list,top,seed,log)
simulate = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# LOGS

# $(call check_constraint_logs,synthesis log,flow log folder)
check_constraint_logs = tools/check_logs.sh $(1) $(2)/1_synth.log

# ARRAY GATE PROOF

# $(call array_gate_proof,folder,sources)
array_gate_proof = PLATFORM_DIR=$(PLATFORM_DIR) ARRAY_PROOF_THREADS=$(EQUIV_THREADS) ARRAY_PROOF_WALL_S=$(EQUIV_WALL_S) \
  tools/array_gate_proof.sh $(1) $(2)

# EQUIVALENCE ACROSS RELEASES

# $(call release_equivalence,top,folder,netlist,reference sources,macro libraries)
release_equivalence = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) CELL_LIBS='$(CELL_LIBS)' \
  EQUIV_MACRO_LIBS='$(5)' tools/equiv_rtl.sh $(1) $(2) $(3) $(4)
