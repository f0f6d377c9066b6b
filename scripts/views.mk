# HAND-OFF VIEWS

# The views are taken from the final layouts, the sign-off runs and the flat
# timing as they stand. No rule here names a layout result as a
# prerequisite, so that a views run never starts a layout stage.
#
# The top's views come from one of its layouts: the ECO top of release 1.2
# by default, the one of release 1.1 with make views-1.1, or the release 1.0
# top with make views-1.0. The variables below name that layout, its
# sign-off run and its flat timing. Release 2.0's fast grade, with make
# views-fast, also names its own tile and clock period, and release 3.0's
# wide top, with make views-wide, release 4.0's deep top, with make
# views-deep, and release 5.0's clock-gated top, with make views-lp, their
# own layouts around the released tile.
VIEWS ?= build/views
VIEW_TILE = $(VIEWS)/qdec_tile
VIEW_TOP = $(VIEWS)/qdec_top
VIEW_TIMING = $(VIEWS)/timing
VIEW_WORK = $(CHECKS)/views
VIEW_TILE_VIEWS ?= $(TILE_VIEWS)
VIEW_TILE_SIGNOFF ?= $(TILE_SIGNOFF)
VIEW_TOP_RESULTS ?= $(TOP_ECO_RESULTS)
VIEW_TOP_SIGNOFF ?= $(TOP_SIGNOFF)
VIEW_PERIOD_PS ?= 943
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEW_FLAT_REPORTS = $(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(CHECKS)/flat_timing/$(mode)_$(corner)/paths.rpt))

VIEW_INPUTS = \
  $(foreach kind,lef gds v pin_order,$(VIEW_TILE_VIEWS)/qdec_tile.$(kind)) \
  $(foreach corner,slow typ fast,$(VIEW_TILE_VIEWS)/qdec_tile_$(corner).lib) \
  $(foreach kind,gds odb v,$(VIEW_TOP_RESULTS)/6_final.$(kind)) $(VIEW_TOP_RESULTS)/qdec_top.pin_order \
  $(foreach run,$(VIEW_TILE_SIGNOFF) $(VIEW_TOP_SIGNOFF),$(run)/layout/final.v \
    $(foreach corner,$(VIEW_CORNERS),$(run)/parasitics/$(corner).spef)) \
  $(foreach mode,$(VIEW_MODES),$(TILE_CONSTRAINTS)_$(mode).sdc $(TOP_CONSTRAINTS)_$(mode).sdc) \
  $(TOP_RAM_LIBS) $(VIEW_FLAT_REPORTS)

# Setup at the slow corner, hold at the fast and typical ones, each in a
# session of its own
VIEW_SESSIONS = $(foreach level,qdec_tile qdec_top,$(foreach mode,$(VIEW_MODES), \
  $(foreach check,SS-setup FF-hold TT-hold,view-timing-$(level)-$(mode)-$(check))))

view_level = $(word 1,$(subst -, ,$*))
view_mode = $(word 2,$(subst -, ,$*))
view_corner = $(word 3,$(subst -, ,$*))
view_check = $(word 4,$(subst -, ,$*))
view_library_corner = $(if $(filter SS,$(view_corner)),slow,$(if $(filter TT,$(view_corner)),typ,fast))
view_name = $(view_level)_$(view_mode)_$(view_corner)_$(view_check)
view_run = $(if $(filter qdec_top,$(view_level)),$(VIEW_TOP_SIGNOFF),$(VIEW_TILE_SIGNOFF))
view_constraints = $(if $(filter qdec_top,$(view_level)),$(TOP_CONSTRAINTS),$(TILE_CONSTRAINTS))_$(view_mode).sdc

.PHONY: views views-1.1 views-1.0 views-fast views-wide views-deep views-lp views-build views-inputs views-files views-timing $(VIEW_SESSIONS)

views:
	$(MAKE) --no-print-directory views-build $(SPINE_CHECK_SETTINGS) VIEW_TOP_RESULTS=$(SPINE_RESULTS)

views-1.1:
	$(MAKE) --no-print-directory views-build $(SPLITS_CHECK_SETTINGS) VIEW_TOP_RESULTS=$(SPLITS_RESULTS) VIEWS=build/views_1_1

views-1.0:
	$(MAKE) --no-print-directory views-build VIEWS=build/views_1_0

views-fast:
	$(MAKE) --no-print-directory views-build $(FAST_CHECK_SETTINGS) VIEW_TILE_VIEWS=$(FAST_TILE_VIEWS) \
	  VIEW_TOP_RESULTS=$(FAST_TOP_ECO_RESULTS) VIEW_PERIOD_PS=800 VIEWS=build/views_fast

views-wide:
	$(MAKE) --no-print-directory views-build $(WIDE_CHECK_SETTINGS) VIEW_TOP_RESULTS=$(WIDE_TOP_ECO_RESULTS) \
	  VIEWS=build/views_wide

views-deep:
	$(MAKE) --no-print-directory views-build $(DEEP_CHECK_SETTINGS) VIEW_TOP_RESULTS=$(DEEP_TOP_ECO_RESULTS) \
	  TOP_RAM_LIBS='$(DEEP_RAM_LIBS)' IR_MAP_LEFS='$(IR_MAP_LEFS) --lef $(PLATFORM_DIR)/lef/fakeram7_64x21.lef' \
	  VIEWS=build/views_deep

views-lp:
	$(MAKE) --no-print-directory views-build $(LP_CHECK_SETTINGS) VIEW_TOP_RESULTS=$(LP_TOP_ECO_RESULTS) \
	  VIEWS=build/views_lp

views-build: ir-maps views-timing
	scripts/qdec_check_views $(VIEWS) --period-ps $(VIEW_PERIOD_PS)

# A flat report older than either sign-off run's parasitics describes an
# earlier layout, so it counts as missing.
views-inputs:
	@missing=; \
	for input in $(VIEW_INPUTS); do \
	  [ -s $$input ] || missing="$$missing $$input"; \
	done; \
	for report in $(VIEW_FLAT_REPORTS); do \
	  for parasitics in $(VIEW_TILE_SIGNOFF)/parasitics/SS.spef $(VIEW_TOP_SIGNOFF)/parasitics/SS.spef; do \
	    [ ! -s $$report ] || [ $$report -nt $$parasitics ] || missing="$$missing $$report"; \
	  done; \
	done; \
	if [ -n "$$missing" ]; then \
	  for input in $$(echo $$missing | tr ' ' '\n' | sort -u); do echo "views: $$input is missing, empty or older than sign-off"; done; \
	  echo "views: run make signoff, or make check-flat-timing for the flat reports, before make views"; \
	  exit 1; \
	fi

# FILES

views-files: views-inputs
	rm -rf $(VIEW_TILE) $(VIEW_TOP) $(VIEW_TIMING) $(VIEW_WORK)
	mkdir -p $(VIEW_TILE) $(VIEW_TOP) $(VIEW_TIMING) $(VIEW_WORK)
	for kind in lef gds v pin_order; do cp $(VIEW_TILE_VIEWS)/qdec_tile.$$kind $(VIEW_TILE)/; done
	for corner in slow typ fast; do cp $(VIEW_TILE_VIEWS)/qdec_tile_$$corner.lib $(VIEW_TILE)/; done
	for corner in $(VIEW_CORNERS); do \
	  cp $(VIEW_TILE_SIGNOFF)/parasitics/$$corner.spef $(VIEW_TILE)/qdec_tile_$$corner.spef; \
	  cp $(VIEW_TOP_SIGNOFF)/parasitics/$$corner.spef $(VIEW_TOP)/qdec_top_$$corner.spef; \
	done
	cp $(VIEW_TOP_RESULTS)/6_final.gds $(VIEW_TOP)/qdec_top.gds
	cp $(VIEW_TOP_RESULTS)/6_final.v $(VIEW_TOP)/qdec_top.v
	cp $(VIEW_TOP_RESULTS)/qdec_top.pin_order $(VIEW_TOP)/
	VIEW_DATABASE=$(VIEW_TOP_RESULTS)/6_final.odb VIEW_LEF=$(VIEW_TOP)/qdec_top.lef \
	  $(call layout_session,scripts/qdec_views_abstract.tcl,$(VIEW_WORK)/qdec_top_abstract.log)

# TIMING

# Two sessions of four threads run side by side, whatever -j the caller
# gave, to keep the views within eight threads.
views-timing: views-files
	$(MAKE) --no-print-directory -j2 $(VIEW_SESSIONS)
	for mode in $(VIEW_MODES); do \
	  for corner in slow fast; do \
	    cp $(CHECKS)/flat_timing/$${mode}_$$corner/paths.rpt $(VIEW_TIMING)/flat_$${mode}_$$corner.rpt; \
	  done; \
	done

# Each level is timed from the netlist that its sign-off run judged, since
# the parasitics carry that netlist's names. The top reads the tile's own
# view of the corner. The setup session also writes the mode's constraints.
$(VIEW_SESSIONS): view-timing-%:
	VIEW_LEVEL=$(view_level) VIEW_MODE=$(view_mode) VIEW_CORNER=$(view_corner) VIEW_CHECK=$(view_check) \
	VIEW_WORK=$(VIEW_WORK)/$(view_name) PLATFORM_DIR=$(PLATFORM_DIR) \
	VIEW_NETLIST=$(view_run)/layout/final.v \
	VIEW_SPEF=$(view_run)/parasitics/$(view_corner).spef \
	VIEW_MACRO_LIBS='$(if $(filter qdec_top,$(view_level)),$(VIEW_TILE)/qdec_tile_$(view_library_corner).lib $(TOP_RAM_LIBS))' \
	VIEW_REPORT=$(VIEW_TIMING)/$(view_name).rpt VIEW_CONSTRAINTS=$(view_constraints) \
	$(if $(filter setup,$(view_check)),VIEW_SDC=$(VIEWS)/$(view_level)/$(view_level)_$(view_mode).sdc) \
	  $(call layout_session,scripts/qdec_views_timing.tcl,$(VIEW_WORK)/$(view_name).log)
