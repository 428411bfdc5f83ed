# ============================================================================
# flow.mk : layout stages, each restarted only when its inputs change
# ============================================================================

DESIGN    ?= qlc_ldpc
LANES     ?= 32
VARIANT   ?= $(if $(filter 32,$(LANES)),$(DESIGN),$(DESIGN)-lanes$(LANES))
BUILD     ?= build
BUILD_DIR ?= $(BUILD)/$(VARIANT)
THREADS   ?= 4
FLOW_SDC  ?= constraints/flow.sdc

STAMPS    := $(BUILD_DIR)/stamps
NETLIST   := $(BUILD_DIR)/synth/$(DESIGN).v
SDC_FILES := $(FLOW_SDC) constraints/common.tcl
FLOW_ENV   = DESIGN=$(DESIGN) LANES=$(LANES) BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) SDC_FILE=$(FLOW_SDC)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the checksums of its inputs change, so a
# stage whose scripts were touched but not changed is not run again.
define content_stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@echo "$(1)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# A stage that fails leaves no database behind for the next one to take.
.DELETE_ON_ERROR:

COMMON_SCRIPTS := flow/open.tcl flow/checks.tcl flow/report.tcl flow/$(DESIGN)/setup.tcl

$(STAMPS)/netlist.sum: $(NETLIST) FORCE
	$(call content_stamp)

$(STAMPS)/floorplan.sum: $(COMMON_SCRIPTS) flow/floorplan.tcl flow/$(DESIGN)/floorplan.tcl flow/scan_swap.tcl flow/spare_cells.tcl flow/$(DESIGN)/pins_32.txt FORCE
	$(call content_stamp)

$(STAMPS)/place.sum: $(COMMON_SCRIPTS) $(SDC_FILES) flow/place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl FORCE
	$(call content_stamp,THREADS=$(THREADS))

$(STAMPS)/cts.sum: $(COMMON_SCRIPTS) $(SDC_FILES) flow/cts.tcl flow/$(DESIGN)/clock.tcl FORCE
	$(call content_stamp,THREADS=$(THREADS))

$(STAMPS)/route.sum: $(COMMON_SCRIPTS) $(SDC_FILES) flow/route.tcl FORCE
	$(call content_stamp,THREADS=$(THREADS))

$(STAMPS)/eco.sum: $(COMMON_SCRIPTS) $(SDC_FILES) flow/eco.tcl flow/$(DESIGN)/eco.tcl FORCE
	$(call content_stamp,THREADS=$(THREADS))

$(STAMPS)/final.sum: $(COMMON_SCRIPTS) $(SDC_FILES) flow/final.tcl FORCE
	$(call content_stamp)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD_DIR)/floorplan.odb: $(STAMPS)/netlist.sum $(STAMPS)/floorplan.sum
	$(FLOW_ENV) $(PNR) flow/floorplan.tcl > $(BUILD_DIR)/floorplan.log 2>&1 || (tail -20 $(BUILD_DIR)/floorplan.log; exit 1)

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/floorplan.odb $(STAMPS)/place.sum
	$(FLOW_ENV) $(PNR) flow/place.tcl > $(BUILD_DIR)/place.log 2>&1 || (tail -20 $(BUILD_DIR)/place.log; exit 1)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/placed.odb $(STAMPS)/cts.sum
	$(FLOW_ENV) $(PNR) flow/cts.tcl > $(BUILD_DIR)/cts.log 2>&1 || (tail -20 $(BUILD_DIR)/cts.log; exit 1)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/cts.odb $(STAMPS)/route.sum
	$(FLOW_ENV) $(PNR) flow/route.tcl > $(BUILD_DIR)/route.log 2>&1 || (tail -20 $(BUILD_DIR)/route.log; exit 1)

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/route.odb $(STAMPS)/eco.sum
	$(FLOW_ENV) $(PNR) flow/eco.tcl > $(BUILD_DIR)/eco.log 2>&1 || (tail -20 $(BUILD_DIR)/eco.log; exit 1)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/eco.odb $(STAMPS)/final.sum
	$(FLOW_ENV) $(PNR) flow/final.tcl > $(BUILD_DIR)/final.log 2>&1 || (tail -20 $(BUILD_DIR)/final.log; exit 1)

.PHONY: floorplan place cts route eco final check_floorplan
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/placed.odb
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.odb

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

check_floorplan: $(BUILD_DIR)/placed.odb
	DESIGN=$(DESIGN) LANES=$(LANES) CHECK_DEF=$(BUILD_DIR)/placed.def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/reports/check_floorplan.txt 2>&1; \
	status=$$?; grep -E '^(ok|FAIL|info)|check_floorplan' $(BUILD_DIR)/reports/check_floorplan.txt; exit $$status

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

KLAYOUT ?= klayout -zz

.PHONY: picture
picture: $(BUILD_DIR)/reports/placed.png

$(BUILD_DIR)/reports/placed.png: $(BUILD_DIR)/placed.odb scripts/layout_picture.py flow/$(DESIGN)/setup.tcl
	@mkdir -p $(@D)
	DESIGN=$(DESIGN) PICTURE_DEF=$(BUILD_DIR)/placed.def PICTURE_PNG=$@ \
	    $(KLAYOUT) -r scripts/layout_picture.py > $(BUILD_DIR)/reports/picture.log 2>&1 || (tail -5 $(BUILD_DIR)/reports/picture.log; exit 1)
	@grep '^layout_picture' $(BUILD_DIR)/reports/picture.log

# The placement is routed globally once more, without saving, and the full
# and overflowing routing cells are drawn on the placed picture.
.PHONY: congestion
congestion: $(BUILD_DIR)/reports/placed_congestion.png

$(BUILD_DIR)/reports/placed_congestion.png: $(BUILD_DIR)/placed.odb flow/congestion.tcl scripts/layout_picture.py
	@mkdir -p $(@D)
	$(FLOW_ENV) $(PNR) flow/congestion.tcl > $(BUILD_DIR)/reports/placed_congestion.log 2>&1 || (tail -20 $(BUILD_DIR)/reports/placed_congestion.log; exit 1)
	@grep -iE 'total|overflow' $(BUILD_DIR)/reports/placed_congestion.log | tail -12
	DESIGN=$(DESIGN) PICTURE_DEF=$(BUILD_DIR)/placed.def PICTURE_PNG=$@ \
	    PICTURE_CONGESTION=$(BUILD_DIR)/reports/placed_congestion.rpt \
	    $(KLAYOUT) -r scripts/layout_picture.py > $(BUILD_DIR)/reports/picture_congestion.log 2>&1 || (tail -5 $(BUILD_DIR)/reports/picture_congestion.log; exit 1)
	@grep '^layout_picture' $(BUILD_DIR)/reports/picture_congestion.log

# The routed picture shows the final layout with its wires.
.PHONY: picture_final
picture_final: $(BUILD_DIR)/reports/final.png

$(BUILD_DIR)/reports/final.png: $(BUILD_DIR)/final.odb scripts/layout_picture.py flow/$(DESIGN)/setup.tcl
	@mkdir -p $(@D)
	DESIGN=$(DESIGN) PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE_PNG=$@ \
	    $(KLAYOUT) -r scripts/layout_picture.py > $(BUILD_DIR)/reports/picture_final.log 2>&1 || (tail -5 $(BUILD_DIR)/reports/picture_final.log; exit 1)
	@grep '^layout_picture' $(BUILD_DIR)/reports/picture_final.log

# The unit picture colours the final layout's cells by the unit they belong to.
.PHONY: picture_units
picture_units: $(BUILD_DIR)/reports/units.png

$(BUILD_DIR)/reports/units.png: $(BUILD_DIR)/final.odb scripts/unit_picture.py flow/$(DESIGN)/setup.tcl
	@mkdir -p $(@D)
	DESIGN=$(DESIGN) PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE_PNG=$@ \
	    $(KLAYOUT) -r scripts/unit_picture.py > $(BUILD_DIR)/reports/units.log 2>&1 || (tail -5 $(BUILD_DIR)/reports/units.log; exit 1)
	@grep '^unit_picture' $(BUILD_DIR)/reports/units.log

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

.PHONY: gds
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb scripts/merge_gds.py flow/$(DESIGN)/setup.tcl
	DESIGN=$(DESIGN) GDS_DEF=$(BUILD_DIR)/final.def GDS_OUT=$@ \
	    $(KLAYOUT) -r scripts/merge_gds.py > $(BUILD_DIR)/reports/gds.log 2>&1 || (tail -5 $(BUILD_DIR)/reports/gds.log; exit 1)
	@grep '^merge_gds' $(BUILD_DIR)/reports/gds.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# VIEW_SDC is the functional mode without port drivers, which the timing
# models are written from. Each mode's own constraints are written as well.
# A view is removed before it is written again, so that a failed call leaves
# none behind.
VIEWS      := $(BUILD_DIR)/views
VIEW_SDC   ?= constraints/views.sdc
VIEW_MODES := func shift
VIEW_ENV    = DESIGN=$(DESIGN) BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS)
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.lef .v _ss.lib _ff.lib .spef .gds $(VIEW_MODES:%=_%.sdc))

$(STAMPS)/views.sum: flow/views.tcl flow/checks.tcl flow/$(DESIGN)/setup.tcl $(VIEW_SDC) \
                     $(VIEW_MODES:%=constraints/%.sdc) constraints/common.tcl FORCE
	$(call content_stamp)

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v &: $(BUILD_DIR)/final.odb $(STAMPS)/views.sum
	@mkdir -p $(VIEWS) && rm -f $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v
	$(VIEW_ENV) CORNER=none $(PNR) flow/views.tcl > $(BUILD_DIR)/views_abstract.log 2>&1 || (tail -20 $(BUILD_DIR)/views_abstract.log; exit 1)

# Each timing model is written in a session that loads its own corner alone.
$(VIEWS)/$(DESIGN)_ss.lib: $(BUILD_DIR)/final.odb $(STAMPS)/views.sum
	@mkdir -p $(VIEWS) && rm -f $@
	$(VIEW_ENV) CORNER=slow SDC_FILE=$(VIEW_SDC) $(PNR) flow/views.tcl > $(BUILD_DIR)/views_ss.log 2>&1 || (tail -20 $(BUILD_DIR)/views_ss.log; exit 1)

$(VIEWS)/$(DESIGN)_ff.lib: $(BUILD_DIR)/final.odb $(STAMPS)/views.sum
	@mkdir -p $(VIEWS) && rm -f $@
	$(VIEW_ENV) CORNER=fast SDC_FILE=$(VIEW_SDC) $(PNR) flow/views.tcl > $(BUILD_DIR)/views_ff.log 2>&1 || (tail -20 $(BUILD_DIR)/views_ff.log; exit 1)

$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD_DIR)/final.odb $(STAMPS)/views.sum
	@mkdir -p $(VIEWS) && rm -f $@
	$(VIEW_ENV) CORNER=all SDC_FILE=constraints/$*.sdc $(PNR) flow/views.tcl > $(BUILD_DIR)/views_$*.log 2>&1 || (tail -20 $(BUILD_DIR)/views_$*.log; exit 1)

# The final stage extracts one set of parasitics, which both corners read.
$(VIEWS)/$(DESIGN).spef: $(BUILD_DIR)/final.odb
	@mkdir -p $(VIEWS)
	cp $(BUILD_DIR)/final.spef $@

$(VIEWS)/$(DESIGN).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

.PHONY: views
views: $(VIEW_FILES)
	@mkdir -p $(BUILD_DIR)/reports
	DESIGN=$(DESIGN) VIEWS_DIR=$(VIEWS) $(OPENROAD) scripts/check_views.tcl > $(BUILD_DIR)/reports/views.txt 2>&1; \
	status=$$?; grep -v -e '^\[INFO' -e '^OpenROAD' -e '^Features' -e '^This program' -e '^Components' $(BUILD_DIR)/reports/views.txt; exit $$status
