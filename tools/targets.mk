# ============================================================================
# targets.mk : gate-level activity runs of the final netlist
# ============================================================================

LAYOUT_DIR   ?= $(BUILD_DIR)
ACTIVITY_DIR ?= $(BUILD_DIR)/activity
BENCH_FILES   = $(call src,rtl/qlc_code_pkg.sv tb/qlc_model_pkg.sv tb/qlc_ldpc_tb.sv \
                tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv)
CELL_MODELS   = $(ACTIVITY_DIR)/cells.v
NETLIST_DEP   = $(if $(and $(filter $(BUILD_DIR),$(LAYOUT_DIR)),$(if $(LAYOUT_GIVEN),,own)),$(BUILD_DIR)/final.odb,$(wildcard $(LAYOUT_DIR)/final.v))

# ----------------------------------------------------------------------------
# Seeds and threads
# ----------------------------------------------------------------------------

# Each seed has a folder of its own. The seeds' runs go side by side, so
# each gets an even share of THREADS.
SEEDS          ?= 1 2 3
SEED_THREADS   ?= $(shell expr $(THREADS) / $(words $(SEEDS)) \| 1)
ACTIVITY_FILES  = $(foreach window,busy idle,$(SEEDS:%=$(ACTIVITY_DIR)/seed%/$(window).saif))

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The cells are modelled from their Liberty functions, as in the scan and
# four-state checks. The kit's Verilog models gave the same power to
# within 1 uW on the layout of commit 795dc5f, at a fifteenth of the speed.
$(CELL_MODELS): $(NETLIST_DEP)
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py --liberty-dir $(CELL_LIBERTY) --output $@.part $(LAYOUT_DIR)/final.v > $(@D)/cells.log 2>&1 \
	    || $(call check_stopped,idle_power,the cell models were not written$(comma) see $(@D)/cells.log)
	@mv $@.part $@

# ----------------------------------------------------------------------------
# Activity windows
# ----------------------------------------------------------------------------

# The netlist runs in two states from a random start, as in sign-off's gate
# runs. In four states some start values give unknown words in engine 0,
# which come from the cell models' pessimism at reconverging full adders
# (runs/x-trace.rst).
# The seed sets the flops' start values, the simulator's seed and the
# bench's stimulus (+seed). Seed 1 is the bench's default.
activity_sim = $(SIM) $(BENCH_FILES) $(LAYOUT_DIR)/final.v $(CELL_MODELS) --top qlc_ldpc_tb \
               --timescale 1ns/1ps -nospecify --two-state=random:$(1) --two-state-module $(DESIGN) \
               --two-state-fast --seed $(1) +seed=$(1) \
               --threads $(SEED_THREADS) --build-threads $(SEED_THREADS) --activity-scope qlc_ldpc_tb.dut

# Full load: core cycles 40,000 to 50,408 of the workload run, in the middle
# of the first stripe that runs to the iteration limit. The window spans two
# iterations of 5,204 cycles, so it holds the engines' and the demapper's
# share of an iteration. The run stops at the window's end.
BUSY_FROM_PS := 33320000
BUSY_TO_PS   := 41989864

$(ACTIVITY_DIR)/seed%/busy.saif: $(CELL_MODELS) $(BENCH_FILES) $(NETLIST_DEP)
	@mkdir -p $(@D) $(REPORTS) && rm -f $@ $@.part $(@D)/busy.status $(REPORTS)/idle_power_seed$*_busy.txt
	$(call activity_sim,$*) +test=workload +stripes=2 --activity $@.part --activity-from $(BUSY_FROM_PS) \
	    -timeout $(BUSY_TO_PS) --status $(@D)/busy.status --status-ended > $(@D)/busy.log 2>&1; \
	if grep -q 'ERROR\|BENCH FAIL' $(@D)/busy.log || ! grep -qx 'timeout $(BUSY_TO_PS)' $(@D)/busy.status; then \
	    $(call check_stopped,idle_power_seed$*_busy,seed $*: the full-load simulation failed or stopped early$(comma) see $(@D)/busy.log); fi
	@mv $@.part $@

# Idle: the random test with no stripes loads the table, answers its one
# start-up beat and waits 300 cycles before it ends. The window starts after
# the last APB access and covers the last 285 cycles.
IDLE_FROM_PS := 2840000

$(ACTIVITY_DIR)/seed%/idle.saif: $(CELL_MODELS) $(BENCH_FILES) $(NETLIST_DEP)
	@mkdir -p $(@D) $(REPORTS) && rm -f $@ $@.part $(REPORTS)/idle_power_seed$*_idle.txt
	$(call activity_sim,$*) +test=random +stripes=0 --activity $@.part --activity-from $(IDLE_FROM_PS) \
	    > $(@D)/idle.log 2>&1 || $(call check_stopped,idle_power_seed$*_idle,seed $*: the idle simulation failed$(comma) see $(@D)/idle.log)
	@grep -q '^BENCH PASS' $(@D)/idle.log || $(call check_stopped,idle_power_seed$*_idle,seed $*: the idle run did not pass$(comma) see $(@D)/idle.log)
	@mv $@.part $@

.PHONY: activity
activity: $(ACTIVITY_FILES)
