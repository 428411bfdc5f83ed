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

# The committed package must equal the generator's output, and every planted
# fault must make the generator's checks fail.
CODE_FAULTS := four_cycle shift weight order rank

.PHONY: code
code:
	@mkdir -p $(BUILD)/code
	$(PYTHON) scripts/gen_code.py --output $(BUILD)/code/qlc_code_pkg.sv
	cmp $(BUILD)/code/qlc_code_pkg.sv rtl/qlc_code_pkg.sv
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

TEST_TARGETS := code unit first_beat signoff-function place check_islands_placed check_floorplan xcheck latency equivalence signoff-early

.PHONY: test print-test-targets
test: $(TEST_TARGETS)

print-test-targets:
	@echo $(TEST_TARGETS)

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# From a clean checkout this builds every stage to the GDS, runs the sign-off
# command on it and then the project's own checks. An own check that fails is
# open only where signoff/pending lists its name.
OWN_CHECKS := check_floorplan outline scan_sim xcheck random_start first_beat latency slvt_share idle_power clock_tree views check_islands

.PHONY: signoff own-checks
# SIGNOFF_FLAGS=--record writes the run's figures into runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/$(DESIGN); \
	    status=$$?; \
	    sh scripts/own_checks.sh signoff/pending $(OWN_CHECKS) || status=1; \
	    exit $$status

own-checks:
	sh scripts/own_checks.sh signoff/pending $(OWN_CHECKS)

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
