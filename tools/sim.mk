# ============================================================================
# sim.mk : unit testbenches in the simulator
# ============================================================================

UNIT_BENCHES ?= sram_tb periphery_tb demapper_tb engine_tb decode_control_tb model_tb
UNIT_SEED    ?= 1
UNIT_DIR      = $(BUILD)/unit

# Each bench lists its files in tests/NAME.f and passes when its last line
# says so; the log is kept beside the stamp. The list's paths are taken
# under SOURCE, so that a change's benches run on its patched copy.
$(UNIT_DIR)/%.pass: $(call src,tests/%.f) FORCE
	@mkdir -p $(UNIT_DIR)
	@sed -E 's#^(rtl|tb|tests)/#$(patsubst ./%,%,$(SOURCE)/)\1/#' $< > $(UNIT_DIR)/$*.f
	@$(SIM) -f $(UNIT_DIR)/$*.f --top $* --timescale 1ps/1ps --seed $(UNIT_SEED) --threads 2 --build-threads 4 \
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
RANDOM_RTL     ?= $(CHECK_RTL)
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
	printf '%s\n' $(filter %_pkg.sv,$(RANDOM_RTL)) $(call src,tb/qlc_model_pkg.sv) $(filter-out %_pkg.sv,$(RANDOM_RTL)) \
	    $(RTL_MODELS) $(call src,tb/qlc_ldpc_tb.sv) > $(RANDOM_DIR)/rtl.f; \
	printf '%s\n' $(call src,rtl/qlc_code_pkg.sv tb/qlc_model_pkg.sv) $(RANDOM_DIR)/cells.v $(SRAM_MODELS) $(RANDOM_NETLIST) \
	    $(call src,tb/qlc_ldpc_tb.sv) > $(RANDOM_DIR)/netlist.f; \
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

# ----------------------------------------------------------------------------
# Power-up from random and all-ones starts
# ----------------------------------------------------------------------------

# Each power-up case of the bench runs alone, so the block starts from the
# simulator's start values. A start is ones (every register and SRAM word at
# 1) or a seed of random values. The runs go POWER_UP_JOBS side by side, one
# thread each.
POWER_UP_TESTS   ?= power_up_core power_up_skew
POWER_UP_STARTS  ?= ones 1 2 3 4 5 6 7 8
POWER_UP_RUNS    ?= rtl netlist
POWER_UP_NETLIST ?= $(BUILD_DIR)/final.v
POWER_UP_JOBS    ?= 4
POWER_UP_WALL    ?= 1800
POWER_UP_DIR      = $(BUILD_DIR)/power_up

# A run passes only with exit status 0, a BENCH PASS line and no ERROR or
# BENCH FAIL line. A time-out, a crash or a missing log fails it.
.PHONY: power_up
power_up:
	@rm -rf $(POWER_UP_DIR) && mkdir -p $(POWER_UP_DIR) $(REPORT_DIR)
	@report=$(REPORT_DIR)/power_up.txt; \
	echo "two-state power-up runs, $(POWER_UP_TESTS), starts $(POWER_UP_STARTS)" > $$report; \
	if echo "$(POWER_UP_RUNS)" | grep -qw netlist; then \
	    [ -f $(POWER_UP_NETLIST) ] || { echo "FAIL missing $(POWER_UP_NETLIST)" | tee -a $$report; exit 1; }; \
	    $(PYTHON) scripts/cell_models.py --liberty-dir $(CELL_LIBERTY) --output $(POWER_UP_DIR)/cells.v \
	        $(POWER_UP_NETLIST) >> $$report 2>&1 || { echo "FAIL $$(tail -1 $$report)" | tee -a $$report; exit 1; }; \
	fi; \
	printf '%s\n' $(filter %_pkg.sv,$(CHECK_RTL)) $(call src,tb/qlc_model_pkg.sv) $(filter-out %_pkg.sv,$(CHECK_RTL)) \
	    $(RTL_MODELS) $(call src,tb/qlc_ldpc_tb.sv) > $(POWER_UP_DIR)/rtl.f; \
	printf '%s\n' $(call src,rtl/qlc_code_pkg.sv tb/qlc_model_pkg.sv) $(POWER_UP_DIR)/cells.v $(SRAM_MODELS) \
	    $(POWER_UP_NETLIST) $(call src,tb/qlc_ldpc_tb.sv) > $(POWER_UP_DIR)/netlist.f; \
	count=0; \
	for run in $(POWER_UP_RUNS); do for test in $(POWER_UP_TESTS); do for start in $(POWER_UP_STARTS); do \
	    name=$$run-$$test-$$start; \
	    if [ $$start = ones ]; then state=1; else state=random:$$start; fi; \
	    ( status=0; \
	      timeout $(POWER_UP_WALL) $(SIM) -f $(POWER_UP_DIR)/$$run.f --top qlc_ldpc_tb --timescale 1ns/1ps -nospecify \
	          --two-state=$$state --two-state-module $(DESIGN) --two-state-fast --seed 1 \
	          --threads 1 --build-threads 1 +test=$$test > $(POWER_UP_DIR)/$$name.log 2>&1 || status=$$?; \
	      echo $$status > $(POWER_UP_DIR)/$$name.status ) & \
	    count=$$((count + 1)); [ $$((count % $(POWER_UP_JOBS))) -ne 0 ] || wait; \
	done; done; done; \
	wait; \
	overall=""; \
	for run in $(POWER_UP_RUNS); do for test in $(POWER_UP_TESTS); do for start in $(POWER_UP_STARTS); do \
	    name=$$run-$$test-$$start; log=$(POWER_UP_DIR)/$$name.log; \
	    status=$$(cat $(POWER_UP_DIR)/$$name.status 2>/dev/null || echo missing); \
	    if [ "$$status" = 124 ]; then verdict="FAIL time-out after $(POWER_UP_WALL) s"; \
	    elif [ ! -s $$log ]; then verdict="FAIL missing log, exit status $$status"; \
	    elif grep -q 'ERROR\|BENCH FAIL' $$log; then verdict="FAIL $$(grep -c ERROR $$log) errors, first: $$(grep -m1 ERROR $$log | cut -c1-160)"; \
	    elif ! grep -q '^BENCH PASS' $$log; then verdict="FAIL no BENCH PASS line, exit status $$status"; \
	    elif [ "$$status" != 0 ]; then verdict="FAIL exit status $$status after BENCH PASS"; \
	    else verdict=PASS; fi; \
	    echo "$$run $$test start $$start: $$verdict" >> $$report; \
	    [ "$$verdict" = PASS ] || overall="$$overall $$name;"; \
	done; done; done; \
	if [ -z "$$overall" ]; then echo PASS >> $$report; else echo "FAIL$$overall" >> $$report; fi; \
	cat $$report; \
	[ "$$(tail -1 $$report)" = PASS ]

# ----------------------------------------------------------------------------
# First bin beat after a core reset
# ----------------------------------------------------------------------------

# Each run of the bench has tests/first_beat_probe.sv as a second top, which
# follows every core reset to the first accepted bin beat and fails a beat
# accepted while the bank of its buffer is not valid. A run is given as
# NAME:RESETS, where RESETS lists the resets, counted from 1 with the
# start-up reset first, that must offer a beat in the first cycle after the
# reset ends. The runs go side by side, one thread each.
FIRST_BEAT_RUNS ?= core_reset:2,3,4 short_reset:2 reset_reload:
FIRST_BEAT_RTL  ?= $(CHECK_RTL)
FIRST_BEAT_WALL ?= 1800
FIRST_BEAT_DIR   = $(BUILD_DIR)/first_beat

# A run passes only with exit status 0, a BENCH PASS line, the probe's PASS
# line and no ERROR or FAIL line. A time-out or a missing log fails it.
.PHONY: first_beat
first_beat:
	@rm -rf $(FIRST_BEAT_DIR) && mkdir -p $(FIRST_BEAT_DIR) $(REPORT_DIR)
	@report=$(REPORT_DIR)/first_beat.txt; \
	echo "first bin beat after each core reset, runs $(FIRST_BEAT_RUNS)" > $$report; \
	printf '%s\n' $(filter %_pkg.sv,$(FIRST_BEAT_RTL)) $(call src,tb/qlc_model_pkg.sv) $(filter-out %_pkg.sv,$(FIRST_BEAT_RTL)) \
	    $(RTL_MODELS) $(call src,tb/qlc_ldpc_tb.sv tests/first_beat_probe.sv) > $(FIRST_BEAT_DIR)/files.f; \
	for pair in $(FIRST_BEAT_RUNS); do \
	    run=$${pair%%:*}; resets=$${pair#*:}; \
	    ( status=0; start=$$(date +%s); \
	      timeout $(FIRST_BEAT_WALL) $(SIM) -f $(FIRST_BEAT_DIR)/files.f --top qlc_ldpc_tb --top first_beat_probe \
	          --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1 +test=$$run \
	          $${resets:++first_beat_resets=$$resets} > $(FIRST_BEAT_DIR)/$$run.log 2>&1 || status=$$?; \
	      echo "$$(( $$(date +%s) - start )) s" > $(FIRST_BEAT_DIR)/$$run.time; \
	      echo $$status > $(FIRST_BEAT_DIR)/$$run.status ) & \
	done; \
	wait; \
	overall=""; \
	for pair in $(FIRST_BEAT_RUNS); do \
	    run=$${pair%%:*}; \
	    log=$(FIRST_BEAT_DIR)/$$run.log; \
	    status=$$(cat $(FIRST_BEAT_DIR)/$$run.status 2>/dev/null || echo missing); \
	    probe=$$(grep -E '^(PASS|FAIL)' $$log 2>/dev/null | tail -1); \
	    if [ "$$status" = 124 ]; then verdict="FAIL time-out after $(FIRST_BEAT_WALL) s"; \
	    elif [ ! -s $$log ]; then verdict="FAIL missing log, exit status $$status"; \
	    elif grep -q 'ERROR\|BENCH FAIL' $$log; then verdict="FAIL $$(grep -c ERROR $$log) errors, first: $$(grep -m1 ERROR $$log | cut -c1-160)"; \
	    elif ! grep -q '^BENCH PASS' $$log; then verdict="FAIL no BENCH PASS line, exit status $$status"; \
	    elif [ "$$probe" != PASS ]; then verdict="FAIL probe verdict '$$probe', exit status $$status"; \
	    elif [ "$$status" != 0 ]; then verdict="FAIL exit status $$status after both PASS lines"; \
	    else verdict=PASS; fi; \
	    grep -E '^(reset [0-9]+ of|first_beat:)' $$log >> $$report 2>/dev/null; \
	    echo "$$run: $$verdict, $$(cat $(FIRST_BEAT_DIR)/$$run.time 2>/dev/null || echo 'no time')" >> $$report; \
	    [ "$$verdict" = PASS ] || overall="$$overall $$run;"; \
	done; \
	if [ -z "$$overall" ]; then echo PASS >> $$report; else echo "FAIL$$overall" >> $$report; fi; \
	cat $$report; \
	[ "$$(tail -1 $$report)" = PASS ]

# ----------------------------------------------------------------------------
# APB reset probe
# ----------------------------------------------------------------------------

# The bench case apb_reset_clear_probe at each lane count, side by side. It
# runs here and not in the sign-off bench, whose runs together must stay
# under 40 s. Each run gets its lane count from a second top that holds a
# defparam and prints the count that the design took.
RESET_PROBE_LANES ?= 32 16
RESET_PROBE_WALL  ?= 900
RESET_PROBE_DIR    = $(BUILD_DIR)/reset_probe

# A run passes only with exit status 0, a BENCH PASS line and no ERROR or
# BENCH FAIL line. A time-out or a missing log fails it.
.PHONY: reset_probe
reset_probe:
	@rm -rf $(RESET_PROBE_DIR) && mkdir -p $(RESET_PROBE_DIR) $(REPORT_DIR)
	@report=$(REPORT_DIR)/reset_probe.txt; \
	echo "bench case apb_reset_clear_probe, lanes $(RESET_PROBE_LANES)" > $$report; \
	printf '%s\n' $(filter %_pkg.sv,$(CHECK_RTL)) $(call src,tb/qlc_model_pkg.sv) $(filter-out %_pkg.sv,$(CHECK_RTL)) \
	    $(RTL_MODELS) $(call src,tb/qlc_ldpc_tb.sv) > $(RESET_PROBE_DIR)/files.f; \
	for lanes in $(RESET_PROBE_LANES); do \
	    printf 'module lanes_%s;\n  defparam qlc_ldpc_tb.dut.LANES = %s;\n  initial $$display("LANES %%0d", qlc_ldpc_tb.dut.LANES);\nendmodule\n' \
	        $$lanes $$lanes \
	        > $(RESET_PROBE_DIR)/lanes_$$lanes.sv; \
	    ( status=0; start=$$(date +%s); \
	      timeout $(RESET_PROBE_WALL) $(SIM) -f $(RESET_PROBE_DIR)/files.f $(RESET_PROBE_DIR)/lanes_$$lanes.sv \
	          --top qlc_ldpc_tb --top lanes_$$lanes --timescale 1ns/1ps --seed 1 --threads 2 --build-threads 2 \
	          +test=apb_reset_clear_probe > $(RESET_PROBE_DIR)/lanes_$$lanes.log 2>&1 || status=$$?; \
	      echo "$$(( $$(date +%s) - start )) s" > $(RESET_PROBE_DIR)/lanes_$$lanes.time; \
	      echo $$status > $(RESET_PROBE_DIR)/lanes_$$lanes.status ) & \
	done; \
	wait; \
	overall=""; \
	for lanes in $(RESET_PROBE_LANES); do \
	    log=$(RESET_PROBE_DIR)/lanes_$$lanes.log; \
	    status=$$(cat $(RESET_PROBE_DIR)/lanes_$$lanes.status 2>/dev/null || echo missing); \
	    if [ "$$status" = 124 ]; then verdict="FAIL time-out after $(RESET_PROBE_WALL) s"; \
	    elif [ ! -s $$log ]; then verdict="FAIL missing log, exit status $$status"; \
	    elif grep -q 'ERROR\|BENCH FAIL' $$log; then verdict="FAIL $$(grep -c ERROR $$log) errors, first: $$(grep -m1 ERROR $$log | cut -c1-160)"; \
	    elif ! grep -q '^BENCH PASS' $$log; then verdict="FAIL no BENCH PASS line, exit status $$status"; \
	    elif ! grep -q "LANES $$lanes\b" $$log; then verdict="FAIL the log does not show LANES $$lanes"; \
	    elif [ "$$status" != 0 ]; then verdict="FAIL exit status $$status after BENCH PASS"; \
	    else verdict=PASS; fi; \
	    echo "$$lanes lanes: $$verdict, $$(cat $(RESET_PROBE_DIR)/lanes_$$lanes.time 2>/dev/null || echo 'no time')" >> $$report; \
	    [ "$$verdict" = PASS ] || overall="$$overall $$lanes;"; \
	done; \
	if [ -z "$$overall" ]; then echo PASS >> $$report; else echo "FAIL$$overall" >> $$report; fi; \
	cat $$report; \
	[ "$$(tail -1 $$report)" = PASS ]
