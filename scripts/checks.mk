# ============================================================================
# checks.mk : layout targets that sign-off does not measure
# ============================================================================

# LAYOUT_DIR names the folder of the final layout, which is the build's own
# unless another build is checked. LAYOUT_GIVEN is set for a change's
# layout, which only the change stage makes.
LAYOUT_DIR   ?= $(BUILD_DIR)
LAYOUT_GIVEN ?=
ACTIVITY_DIR ?= $(BUILD_DIR)/activity
REPORTS       = $(BUILD_DIR)/reports
LAYOUT_DEP    = $(if $(LAYOUT_GIVEN),,$(if $(filter $(BUILD_DIR),$(LAYOUT_DIR)),$(BUILD_DIR)/final.odb))
CHECK_ENV     = DESIGN=$(DESIGN) LAYOUT_DIR=$(LAYOUT_DIR) THREADS=$(THREADS) \
                CHECK_SPEF=$(BUILD_DIR)/parasitics/final.spef

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

SLVT_LIMIT_PCT     := 35
IDLE_LIMIT_PCT     := 15
ASPECT_TOLERANCE   := 0.03
UTILISATION_MARGIN := 1.0

# Every register lies within this reach of a spare-cell island along the
# wires, and those of the four control units within the closer one (um).
ISLAND_REACH       := 30
ISLAND_UNIT_REACH  := 20

# Skew among the registers of one clock is held to 5% of its period, and
# the insertion delay at the slow corner to 350 ps. The SRAM clocks lead the
# registers by 60 ps at the fast corner, so that the macros' 50 ps input
# hold is met without buffers, and the lead may stray by 15 ps.
SKEW_LIMIT_PCT     := 5
INSERTION_LIMIT_PS := 350
SRAM_LEAD_PS       := 45 75

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A check writes REPORT with PASS or FAIL as its last line. One that stops
# before that gets a report that says so, and only PASS with exit status 0
# passes.
define check_verdict
	status=$$?; \
	test -s $(1) || printf '%s could not run, see %s\nFAIL\n' $(notdir $(basename $(1))) $(basename $(1)).log > $(1); \
	if [ $$status -ne 0 ] && [ "$$(tail -n 1 $(1))" = PASS ]; then printf 'exit status %s\nFAIL\n' $$status >> $(1); fi; \
	cat $(1); \
	test "$$(tail -n 1 $(1))" = PASS
endef

# Writes a failed report for a step that stopped before its check ran.
check_stopped = { printf '%s\nFAIL\n' "$(2)" > $(REPORTS)/$(1).txt; cat $(REPORTS)/$(1).txt; exit 1; }

.PHONY: slvt_share idle_power clock_tree outline check_islands check_islands_placed layout_checks
layout_checks: slvt_share idle_power clock_tree outline

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

slvt_share: $(LAYOUT_DEP)
	@mkdir -p $(REPORTS) && rm -f $(REPORTS)/$@.txt
	@$(CHECK_ENV) REPORT=$(REPORTS)/$@.txt SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	    $(OPENROAD) scripts/slvt_share.tcl > $(REPORTS)/$@.log 2>&1; \
	$(call check_verdict,$(REPORTS)/$@.txt)

# ----------------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------------

# The activity files come from gate-level runs of the final netlist, whose
# rules stand with the simulator's commands. A second make runs the seeds
# side by side, because the checks themselves are run one at a time. A run
# that fails leaves no activity file, and the script then fails its seed.
idle_power:
	@mkdir -p $(REPORTS) && rm -f $(REPORTS)/$@.txt
	-@$(MAKE) --no-print-directory -k -j$(words $(SEEDS)) $(ACTIVITY_FILES)
	@$(CHECK_ENV) REPORT=$(REPORTS)/$@.txt IDLE_LIMIT_PCT=$(IDLE_LIMIT_PCT) \
	    SEEDS="$(SEEDS)" ACTIVITY_DIR=$(ACTIVITY_DIR) \
	    $(OPENROAD) scripts/idle_power.tcl > $(REPORTS)/$@.log 2>&1; \
	$(call check_verdict,$(REPORTS)/$@.txt)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One session a corner, because with both corners loaded the timer's arrival
# of a pin is taken over both.
CLOCK_ENV = $(CHECK_ENV) SKEW_LIMIT_PCT=$(SKEW_LIMIT_PCT) INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) \
            SRAM_LEAD_PS="$(SRAM_LEAD_PS)"

clock_tree: $(LAYOUT_DEP)
	@mkdir -p $(REPORTS) && rm -f $(REPORTS)/$@*.txt
	@for corner in slow fast; do \
	    $(CLOCK_ENV) CORNER=$$corner REPORT=$(REPORTS)/$@_$$corner.txt \
	        $(OPENROAD) scripts/clock_tree.tcl > $(REPORTS)/$@_$$corner.log 2>&1; \
	    ($(call check_verdict,$(REPORTS)/$@_$$corner.txt)) > /dev/null; \
	done; \
	for corner in slow fast; do sed '$$d' $(REPORTS)/$@_$$corner.txt; echo; done > $(REPORTS)/$@.txt; \
	if tail -qn 1 $(REPORTS)/$@_slow.txt $(REPORTS)/$@_fast.txt | grep -qv '^PASS$$'; then verdict=FAIL; else verdict=PASS; fi; \
	echo $$verdict >> $(REPORTS)/$@.txt; \
	cat $(REPORTS)/$@.txt; \
	test $$verdict = PASS

# ----------------------------------------------------------------------------
# Outline and starting utilisation
# ----------------------------------------------------------------------------

outline: $(LAYOUT_DEP)
	@mkdir -p $(REPORTS) && rm -f $(REPORTS)/$@.txt
	@$(CHECK_ENV) REPORT=$(REPORTS)/$@.txt SYNTH_NETLIST=$(LAYOUT_DIR)/synth/$(DESIGN).v \
	    ASPECT_TOLERANCE=$(ASPECT_TOLERANCE) UTILISATION_MARGIN=$(UTILISATION_MARGIN) \
	    $(OPENROAD) scripts/outline.tcl > $(REPORTS)/$@.log 2>&1; \
	$(call check_verdict,$(REPORTS)/$@.txt)

# ----------------------------------------------------------------------------
# Spare-cell islands
# ----------------------------------------------------------------------------

# The placed layout has the flops' clocks on the port net, the final layout
# on leaf nets of the clock tree, so each is checked with its own rule. On a
# change's layout the spares that its report names are checked as used, and
# its islands are those of the base's listing.
ISLAND_ARGS     = --design $(DESIGN) --reach $(ISLAND_REACH) --unit-reach $(ISLAND_UNIT_REACH)
ISLAND_LISTING ?= $(LAYOUT_DIR)/reports/spare_islands.txt
CHANGE_REPORT  ?=

check_islands: $(LAYOUT_DEP)
	@mkdir -p $(REPORTS) && rm -f $(REPORTS)/$@.txt
	@$(PYTHON) scripts/check_islands.py $(ISLAND_ARGS) --stage final --def $(LAYOUT_DIR)/final.def \
	    --islands $(ISLAND_LISTING) --chains $(LAYOUT_DIR)/reports/scan_chains.txt \
	    $(if $(CHANGE_REPORT),--change-report $(CHANGE_REPORT)) \
	    > $(REPORTS)/$@.txt 2> $(REPORTS)/$@.log; \
	$(call check_verdict,$(REPORTS)/$@.txt)

check_islands_placed: $(BUILD_DIR)/placed.odb
	@mkdir -p $(REPORTS) && rm -f $(REPORTS)/$@.txt
	@$(PYTHON) scripts/check_islands.py $(ISLAND_ARGS) --stage placed --def $(BUILD_DIR)/placed.def \
	    --islands $(REPORTS)/spare_islands.txt --chains $(REPORTS)/scan_chains.txt \
	    > $(REPORTS)/$@.txt 2> $(REPORTS)/$@.log; \
	$(call check_verdict,$(REPORTS)/$@.txt)

# ----------------------------------------------------------------------------
# Floorplan check of a final layout
# ----------------------------------------------------------------------------

# The floorplan and scan targets on the final layout, for a change, which
# has no placement of its own.
.PHONY: check_floorplan_final
check_floorplan_final: $(LAYOUT_DEP)
	@mkdir -p $(REPORTS) && rm -f $(REPORTS)/$@.txt
	@DESIGN=$(DESIGN) LANES=$(LANES) CHECK_DEF=$(LAYOUT_DIR)/final.def \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(REPORTS)/$@.log 2>&1; \
	status=$$?; \
	grep -E '^(ok|FAIL|info)|check_floorplan' $(REPORTS)/$@.log > $(REPORTS)/$@.txt; \
	if [ $$status -eq 0 ] && grep -qx 'check_floorplan: passed' $(REPORTS)/$@.log; then echo PASS; else echo FAIL; fi >> $(REPORTS)/$@.txt; \
	$(call check_verdict,$(REPORTS)/$@.txt)
