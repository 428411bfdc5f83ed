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
