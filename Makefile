# ============================================================================
# Makefile : qlc_ldpc build, checks and layout stages
# ============================================================================

.DEFAULT_GOAL := place

include tools/tools.mk
include tools/sim.mk
include tools/checks.mk
include flow/flow.mk
include flow/change.mk
include tools/targets.mk
include scripts/checks.mk

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
PYTHON         ?= python3

# ----------------------------------------------------------------------------
# Code table
# ----------------------------------------------------------------------------

# The committed package and table must equal the generator's output, and every
# planted fault must make the generator's checks fail.
CODE_FAULTS := four_cycle shift weight order rank

.PHONY: code
code:
	@mkdir -p $(BUILD)/code
	$(PYTHON) scripts/gen_code.py --output $(BUILD)/code/qlc_code_pkg.sv
	cmp $(BUILD)/code/qlc_code_pkg.sv rtl/qlc_code_pkg.sv
	$(PYTHON) scripts/gen_code.py --table $(BUILD)/code/code_table.rst
	cmp $(BUILD)/code/code_table.rst doc/code_table.rst
	@for fault in $(CODE_FAULTS); do \
	    if $(PYTHON) scripts/gen_code.py --plant $$fault > $(BUILD)/code/plant_$$fault.log; then \
	        echo "code check missed the planted fault $$fault"; exit 1; \
	    else echo "planted fault $$fault: $$(head -1 $(BUILD)/code/plant_$$fault.log)"; fi; \
	done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Each partial run gets its own folder, since a run empties its folder.
.PHONY: signoff-function signoff-early signoff lock
lock:
	$(SIGNOFF) lock

signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

signoff-early: $(BUILD_DIR)/placed.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/placed.def -j $(THREADS) --out $(BUILD)/signoff/early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

TEST_TARGETS := code unit first_beat power_up_rtl reset_probe signoff-function place check_islands_placed \
                check_floorplan xcheck latency equivalence signoff-early

.PHONY: test print-test-targets
test: $(TEST_TARGETS)

# The power-up cases from all-ones and random starts need no layout on the RTL.
.PHONY: power_up_rtl
power_up_rtl:
	$(MAKE) --no-print-directory power_up POWER_UP_RUNS=rtl THREADS=$(THREADS)

print-test-targets:
	@echo $(TEST_TARGETS)

# ----------------------------------------------------------------------------
# Metal changes
# ----------------------------------------------------------------------------

CHANGES :=

# Registers that a change adds, by their RTL names. The four-state check
# follows them in the RTL, and to the spare flops of the change report in
# the final netlist.
CHANGE_REGISTERS_full_iter := u_regs.full_iter u_regs.cfg_word[7] u_regs.full_iter_core u_control.full_run

ifneq ($(filter change-unit change-signoff-function change-own-checks,$(MAKECMDGOALS)),)
ifeq ($(CHANGE),)
$(error name the change with CHANGE=NAME, one of $(CHANGES))
endif
endif

.PHONY: change-unit change-signoff-function unit-changes signoff-function-changes
change-unit: $(CHANGE_DIR)/rtl/.patched
	$(MAKE) --no-print-directory CHANGE= SOURCE=$(CHANGE_DIR) UNIT_DIR=$(CHANGE_DIR)/unit THREADS=$(THREADS) unit

change-signoff-function: $(CHANGE_DIR)/design.json
	$(SIGNOFF) run $(CHANGE_SIGNOFF) --only lock,design,bench,coverage,mutants $(CHANGE_VARS) \
	    -j $(THREADS) --out $(BUILD)/signoff/function-$(CHANGE)

# Each change in turn, all of them even when one fails
for_changes = status=0; \
	for change in $(CHANGES); do \
	    $(MAKE) --no-print-directory CHANGE=$$change THREADS=$(THREADS) $(1) || status=1; \
	done; \
	exit $$status

unit-changes:
	+@$(call for_changes,change-unit)

signoff-function-changes:
	+@$(call for_changes,change-signoff-function)

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# From a clean checkout this builds every stage to the GDS, runs the sign-off
# command on it and then the project's own checks, and does the same for
# each change on the rebuilt base. An own check that fails is open only
# where signoff/pending lists its name, or CHANGE:NAME for a change's check.
OWN_CHECKS := check_floorplan outline scan_sim xcheck random_start power_up first_beat latency slvt_share idle_power clock_tree views check_islands

# A change has no placement of its own, so its floorplan check reads the
# final layout, whose chains hold the spliced spare flops.
CHANGE_OWN_CHECKS := $(OWN_CHECKS:check_floorplan=check_floorplan_final)

# The change's checks take its patched copy and its layout. Its database and
# GDS come from the change stage, so flow.mk's stages are never asked to
# remake them there. The islands are the base's.
CHANGE_CHECK_ARGS = CHANGE= BUILD_DIR=$(CHANGE_DIR) SOURCE=$(CHANGE_DIR) LAYOUT_GIVEN=1 \
                    CHANGE_REPORT=$(CHANGE_DIR)/reports/change.txt ISLAND_LISTING=$(BUILD_DIR)/reports/spare_islands.txt \
                    XCHECK_FINAL=$(CHANGE_DIR)/final.v 'XCHECK_REGISTERS=$(CHANGE_REGISTERS_$(CHANGE))' \
                    THREADS=$(THREADS) -o $(CHANGE_DIR)/final.odb -o $(CHANGE_DIR)/final.gds

.PHONY: signoff signoff-base own-checks change-own-checks
# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv.
SIGNOFF_FLAGS ?=

# Every step runs even when an earlier one failed, and the status fails if
# any failed. A change whose stage fails is not signed off. The recipe calls
# make alone, so that make -n only lists the steps.
signoff: gds
	status=0; \
	$(MAKE) --no-print-directory THREADS=$(THREADS) signoff-base || status=1; \
	$(MAKE) --no-print-directory THREADS=$(THREADS) own-checks || status=1; \
	for change in $(CHANGES); do \
	    if $(MAKE) --no-print-directory CHANGE=$$change THREADS=$(THREADS) metal_change; then \
	        $(MAKE) --no-print-directory CHANGE=$$change THREADS=$(THREADS) signoff-change || status=1; \
	        $(MAKE) --no-print-directory CHANGE=$$change THREADS=$(THREADS) change-own-checks || status=1; \
	    else \
	        echo "change $$change: the change stage failed, so it is not signed off"; status=1; \
	    fi; \
	done; \
	exit $$status

signoff-base:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/$(DESIGN)

own-checks:
	sh scripts/own_checks.sh signoff/pending $(OWN_CHECKS)

change-own-checks:
	sh scripts/own_checks.sh -n $(CHANGE) signoff/pending $(CHANGE_OWN_CHECKS) -- $(CHANGE_CHECK_ARGS)

# ----------------------------------------------------------------------------
# Hand-off figures
# ----------------------------------------------------------------------------

# The tables of the integration notes are written from one build: its views,
# its own-check reports and the report of the sign-off run on it. Nothing is
# run here, and a missing report stops the target. HANDOFF_RUN names the run,
# and the commit is read from git unless HANDOFF_COMMIT gives it.
HANDOFF_RUN     ?=
HANDOFF_COMMIT  ?=
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN)/report.json

.PHONY: handoff_tables
handoff_tables:
	@test -n "$(HANDOFF_RUN)" || { echo "handoff_tables: name the run with HANDOFF_RUN=NAME"; exit 1; }
	$(PYTHON) scripts/handoff_tables.py --build $(BUILD_DIR) --design $(DESIGN) --run "$(HANDOFF_RUN)" \
	    $(if $(HANDOFF_COMMIT),--commit "$(HANDOFF_COMMIT)") --signoff-report $(HANDOFF_SIGNOFF) \
	    --output doc/handoff_figures.rst
