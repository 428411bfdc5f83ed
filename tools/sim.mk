# ============================================================================
# sim.mk : unit testbenches in the simulator
# ============================================================================

UNIT_BENCHES ?= sram_tb periphery_tb demapper_tb engine_tb decode_control_tb model_tb
UNIT_SEED    ?= 1
UNIT_DIR      = $(BUILD)/unit

# Each bench lists its files in tests/NAME.f and passes when its last line
# says so; the log is kept beside the stamp.
$(UNIT_DIR)/%.pass: tests/%.f FORCE
	@mkdir -p $(UNIT_DIR)
	@$(SIM) -f tests/$*.f --top $* --timescale 1ps/1ps --seed $(UNIT_SEED) --threads 2 --build-threads 4 \
	    $(UNIT_ARGS_$*) > $(UNIT_DIR)/$*.log 2>&1; status=$$?; \
	    tail -3 $(UNIT_DIR)/$*.log; \
	    if [ $$status -ne 0 ] || ! tail -5 $(UNIT_DIR)/$*.log | grep -q PASS; then echo "unit bench $* failed"; exit 1; fi
	@touch $@


.PHONY: unit
unit: $(foreach bench,$(UNIT_BENCHES),$(UNIT_DIR)/$(bench).pass)

# ----------------------------------------------------------------------------
# Random start
# ----------------------------------------------------------------------------

# The RTL and the final netlist each run the bench in two states with every
# register and every SRAM word started at a random value, one run a seed,
# all side by side. The simulator draws the SRAM models' words along with
# the flops. The bench's stimulus stays at its default seed, so the runs of
# one design differ only in their start values. The random case comes first
# because its stripe is the first decode after power-up and runs a second
# iteration on both engines, the first to read stored signs and states. The
# workload adds a stripe of 16 iterations.
RANDOM_SEEDS   ?= 1 2
RANDOM_TEST    ?= +test=random,workload +stripes=1
RANDOM_RUNS    ?= rtl netlist
RANDOM_RTL     ?= $(RTL_FILES)
RANDOM_NETLIST ?= $(BUILD_DIR)/final.v
RANDOM_WALL    ?= 1800
RANDOM_DIR      = $(BUILD_DIR)/random_start

# A run passes only with exit status 0, a BENCH PASS line and no ERROR or
# BENCH FAIL line. A time-out or a missing log fails it.
.PHONY: random_start
random_start:
	@rm -rf $(RANDOM_DIR) && mkdir -p $(RANDOM_DIR) $(REPORT_DIR)
	@report=$(REPORT_DIR)/random_start.txt; \
	echo "two-state runs from a random start, $(RANDOM_TEST), seeds $(RANDOM_SEEDS)" > $$report; \
	if echo "$(RANDOM_RUNS)" | grep -qw netlist; then \
	    [ -f $(RANDOM_NETLIST) ] || { echo "FAIL missing $(RANDOM_NETLIST)" | tee -a $$report; exit 1; }; \
	    $(PYTHON) scripts/cell_models.py --liberty-dir $(CELL_LIBERTY) --output $(RANDOM_DIR)/cells.v \
	        $(RANDOM_NETLIST) >> $$report 2>&1 || { echo "FAIL $$(tail -1 $$report)" | tee -a $$report; exit 1; }; \
	fi; \
	printf '%s\n' $(filter %_pkg.sv,$(RANDOM_RTL)) tb/qlc_model_pkg.sv $(filter-out %_pkg.sv,$(RANDOM_RTL)) \
	    $(RTL_MODELS) tb/qlc_ldpc_tb.sv > $(RANDOM_DIR)/rtl.f; \
	printf '%s\n' rtl/qlc_code_pkg.sv tb/qlc_model_pkg.sv $(RANDOM_DIR)/cells.v $(SRAM_MODELS) $(RANDOM_NETLIST) \
	    tb/qlc_ldpc_tb.sv > $(RANDOM_DIR)/netlist.f; \
	for seed in $(RANDOM_SEEDS); do \
	    for run in $(RANDOM_RUNS); do \
	        ( status=0; \
	          timeout $(RANDOM_WALL) $(SIM) -f $(RANDOM_DIR)/$$run.f --top qlc_ldpc_tb --timescale 1ns/1ps -nospecify \
	              --two-state=random:$$seed --two-state-module $(DESIGN) --two-state-fast --seed $$seed \
	              --threads 1 --build-threads 1 $(RANDOM_TEST) > $(RANDOM_DIR)/$$run-$$seed.log 2>&1 || status=$$?; \
	          echo $$status > $(RANDOM_DIR)/$$run-$$seed.status ) & \
	    done; \
	done; \
	wait; \
	overall=""; \
	for seed in $(RANDOM_SEEDS); do \
	    for run in $(RANDOM_RUNS); do \
	        log=$(RANDOM_DIR)/$$run-$$seed.log; \
	        status=$$(cat $(RANDOM_DIR)/$$run-$$seed.status 2>/dev/null || echo missing); \
	        summary=$$(grep -E '^[a-z_,]+: [0-9]+ stripes' $$log 2>/dev/null | tail -1); \
	        if [ "$$status" = 124 ]; then verdict="FAIL time-out after $(RANDOM_WALL) s"; \
	        elif grep -q 'ERROR\|BENCH FAIL' $$log 2>/dev/null; then verdict="FAIL $$(grep -c ERROR $$log) errors, first: $$(grep -m1 ERROR $$log | cut -c1-160)"; \
	        elif ! grep -q '^BENCH PASS' $$log 2>/dev/null; then verdict="FAIL no BENCH PASS line, exit status $$status"; \
	        elif [ "$$status" != 0 ]; then verdict="FAIL exit status $$status after BENCH PASS"; \
	        else verdict=PASS; fi; \
	        echo "$$run seed $$seed: $$verdict" >> $$report; \
	        [ -z "$$summary" ] || echo "$$run seed $$seed: $$summary" >> $$report; \
	        [ "$$verdict" = PASS ] || overall="$$overall $$run seed $$seed;"; \
	    done; \
	done; \
	if [ -z "$$overall" ]; then echo PASS >> $$report; else echo "FAIL$$overall" >> $$report; fi; \
	cat $$report; \
	[ "$$(tail -1 $$report)" = PASS ]
