# ============================================================================
# targets.mk : gate-level activity runs of the final netlist
# ============================================================================

LAYOUT_DIR   ?= $(BUILD_DIR)
ACTIVITY_DIR ?= $(BUILD_DIR)/activity
KIT_MODELS    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_FILES   = rtl/qlc_code_pkg.sv tb/qlc_model_pkg.sv tb/qlc_ldpc_tb.sv \
                tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv
CELL_MODELS   = $(ACTIVITY_DIR)/cells_L.v $(ACTIVITY_DIR)/cells_SL.v
NETLIST_DEP   = $(if $(filter $(BUILD_DIR),$(LAYOUT_DIR)),$(BUILD_DIR)/final.odb,$(wildcard $(LAYOUT_DIR)/final.v))

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit's models name the RVT cells, so each flavour in the layout gets a
# renamed copy. Their shared primitives are guarded by defines, so both
# copies can be read together.
$(ACTIVITY_DIR)/cells_%.v:
	@mkdir -p $(@D)
	cat $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v $(KIT_MODELS)/empty.v | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# ----------------------------------------------------------------------------
# Activity windows
# ----------------------------------------------------------------------------

# The netlist runs in two states from a random start, as in sign-off's gate
# runs. In four states, with the flops started at random values, engine 0 of
# the layout of commit 616c594 wrote unknown words from its first iteration
# on, and the stripes failed against the model, where the two-state run
# matches it. Earlier, started from X, the netlist gave an unknown stream
# output in the first stripe, which the RTL run does not show.
SIM_SEED ?= 1
ACTIVITY_SIM = $(SIM) $(BENCH_FILES) $(LAYOUT_DIR)/final.v $(CELL_MODELS) --top qlc_ldpc_tb \
               --timescale 1ns/1ps -nospecify --two-state=random:$(SIM_SEED) --two-state-module $(DESIGN) \
               --two-state-fast --seed $(SIM_SEED) \
               --threads $(THREADS) --build-threads $(THREADS) --activity-scope qlc_ldpc_tb.dut

# Full load: core cycles 40,000 to 50,408 of the workload run, in the middle
# of the first stripe that runs to the iteration limit. The window spans two
# iterations of 5,204 cycles, so it holds the engines' and the demapper's
# share of an iteration. The run stops at the window's end.
BUSY_FROM_PS := 33320000
BUSY_TO_PS   := 41989864

$(ACTIVITY_DIR)/busy.saif: $(CELL_MODELS) $(BENCH_FILES) $(NETLIST_DEP)
	@mkdir -p $(REPORTS) && rm -f $@
	$(ACTIVITY_SIM) +test=workload +stripes=2 --activity $@.part --activity-from $(BUSY_FROM_PS) \
	    -timeout $(BUSY_TO_PS) --status $(@D)/busy.status --status-ended > $(@D)/busy.log 2>&1; \
	if grep -q 'ERROR\|BENCH FAIL' $(@D)/busy.log || ! grep -qx 'timeout $(BUSY_TO_PS)' $(@D)/busy.status; then \
	    $(call check_stopped,idle_power,the full-load simulation failed or stopped early$(comma) see $(@D)/busy.log); fi
	@mv $@.part $@

# Idle: the random test with no stripes loads the table, answers its one
# start-up beat and waits 300 cycles before it ends. The window starts after
# the last APB access and covers the last 285 cycles.
IDLE_FROM_PS := 2840000

$(ACTIVITY_DIR)/idle.saif: $(CELL_MODELS) $(BENCH_FILES) $(NETLIST_DEP)
	@mkdir -p $(REPORTS) && rm -f $@
	$(ACTIVITY_SIM) +test=random +stripes=0 --activity $@.part --activity-from $(IDLE_FROM_PS) \
	    > $(@D)/idle.log 2>&1 || $(call check_stopped,idle_power,the idle simulation failed$(comma) see $(@D)/idle.log)
	@grep -q '^BENCH PASS' $(@D)/idle.log || $(call check_stopped,idle_power,the idle run did not pass$(comma) see $(@D)/idle.log)
	@mv $@.part $@

.PHONY: activity
activity: $(ACTIVITY_DIR)/busy.saif $(ACTIVITY_DIR)/idle.saif
