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
FLOW_ENV   = DESIGN=$(DESIGN) BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) SDC_FILE=$(FLOW_SDC)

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

COMMON_SCRIPTS := flow/open.tcl flow/report.tcl flow/$(DESIGN)/setup.tcl

$(STAMPS)/netlist.sum: $(NETLIST) FORCE
	$(call content_stamp)

$(STAMPS)/floorplan.sum: $(COMMON_SCRIPTS) flow/floorplan.tcl flow/$(DESIGN)/floorplan.tcl flow/scan_swap.tcl FORCE
	$(call content_stamp)

$(STAMPS)/place.sum: $(COMMON_SCRIPTS) $(SDC_FILES) flow/place.tcl flow/scan_stitch.tcl FORCE
	$(call content_stamp,THREADS=$(THREADS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD_DIR)/floorplan.odb: $(STAMPS)/netlist.sum $(STAMPS)/floorplan.sum
	$(FLOW_ENV) $(PNR) flow/floorplan.tcl > $(BUILD_DIR)/floorplan.log 2>&1 || (tail -20 $(BUILD_DIR)/floorplan.log; exit 1)

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/floorplan.odb $(STAMPS)/place.sum
	$(FLOW_ENV) $(PNR) flow/place.tcl > $(BUILD_DIR)/place.log 2>&1 || (tail -20 $(BUILD_DIR)/place.log; exit 1)

.PHONY: floorplan place check_floorplan
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/placed.odb

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

check_floorplan: $(BUILD_DIR)/placed.odb
	DESIGN=$(DESIGN) CHECK_DEF=$(BUILD_DIR)/placed.def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/reports/check_floorplan.txt 2>&1; \
	status=$$?; grep -E '^(ok|FAIL)|check_floorplan' $(BUILD_DIR)/reports/check_floorplan.txt; exit $$status
