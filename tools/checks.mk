# ============================================================================
# checks.mk : scan shift, four-state and latency checks
# ============================================================================

CHECK_DIR     = $(BUILD_DIR)/checks
REPORT_DIR    = $(BUILD_DIR)/reports
CHECK_WALL   ?= 1800
CHECK_SIM     = timeout $(CHECK_WALL) $(SIM) --timescale 1ns/1ps --seed 1 --threads 2 --build-threads 4
CELL_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_MODELS  := tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv
RTL_MODELS   := tb/models/ICGx2_ASAP7_75t_L.sv tests/models/TIEHIx1_ASAP7_75t_L.sv tests/models/TIELOx1_ASAP7_75t_L.sv $(SRAM_MODELS)
VERDICT       = sh scripts/check_verdict.sh

# Each check writes reports/NAME.txt, whose last line is PASS or FAIL with
# the reason, and exits non-zero unless it passed. A missing input, a run
# that ends without a verdict and a time-out are failures.

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

# The chain lengths, inversions and clocks are traced from the routed
# netlist and must match the stitch report. Cell models are made from the
# kit's Liberty at run time, for the flavours that the netlist uses.
SCAN_NETLIST      ?= $(BUILD_DIR)/final.v
SCAN_CHAIN_REPORT ?= $(REPORT_DIR)/scan_chains.txt
SCAN_DIR           = $(CHECK_DIR)/scan_sim

.PHONY: scan_sim
scan_sim:
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR) $(REPORT_DIR)
	@report=$(REPORT_DIR)/scan_sim.txt; \
	echo "scan shift of $(SCAN_NETLIST), chains listed in $(SCAN_CHAIN_REPORT)" > $$report; \
	for file in $(SCAN_NETLIST) $(SCAN_CHAIN_REPORT); do \
	    [ -f $$file ] || { echo "FAIL missing $$file" | tee -a $$report; exit 1; }; \
	done; \
	$(PYTHON) scripts/cell_models.py --liberty-dir $(CELL_LIBERTY) --output $(SCAN_DIR)/cells.v \
	    $(SCAN_NETLIST) >> $$report 2>&1 && \
	$(PYTHON) scripts/scan_chains.py --models $(SCAN_DIR)/cells.v --netlist $(SCAN_NETLIST) \
	    --report $(SCAN_CHAIN_REPORT) --include $(SCAN_DIR)/scan_chains.svh --table $(SCAN_DIR)/chains.txt \
	    >> $$report 2>&1 || { echo "FAIL $$(tail -1 $$report)" | tee -a $$report; exit 1; }; \
	cat $(SCAN_DIR)/chains.txt >> $$report; \
	printf '%s\n' $(SCAN_DIR)/cells.v $(SRAM_MODELS) $(SCAN_NETLIST) tests/scan_tb.sv > $(SCAN_DIR)/files.f; \
	status=0; \
	$(CHECK_SIM) -nospecify -f $(SCAN_DIR)/files.f +incdir+$(SCAN_DIR) --top scan_tb \
	    > $(SCAN_DIR)/sim.log 2>&1 || status=$$?; \
	grep -E '^chain |shifts at' $(SCAN_DIR)/sim.log >> $$report; \
	$(VERDICT) $(SCAN_DIR)/sim.log $$status $(CHECK_WALL) >> $$report; \
	tail -1 $$report; \
	[ "$$(tail -1 $$report)" = PASS ]

# ----------------------------------------------------------------------------
# Four-state run from reset
# ----------------------------------------------------------------------------

# The RTL and the synthesized netlist each start from all X, with the
# project's SRAM models and idle ports, and no control output may be
# unknown once the internal resets have ended.
XCHECK_NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
XCHECK_DIR      = $(CHECK_DIR)/xcheck

.PHONY: xcheck
xcheck:
	@rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR) $(REPORT_DIR)
	@report=$(REPORT_DIR)/xcheck.txt; \
	echo "four-state run of the RTL and of $(XCHECK_NETLIST) from an all-X start" > $$report; \
	[ -f $(XCHECK_NETLIST) ] || { echo "FAIL missing $(XCHECK_NETLIST)" | tee -a $$report; exit 1; }; \
	$(PYTHON) scripts/cell_models.py --liberty-dir $(CELL_LIBERTY) --output $(XCHECK_DIR)/cells.v \
	    $(XCHECK_NETLIST) >> $$report 2>&1 || { echo "FAIL $$(tail -1 $$report)" | tee -a $$report; exit 1; }; \
	printf '%s\n' $(RTL_FILES) $(RTL_MODELS) tests/xcheck_tb.sv > $(XCHECK_DIR)/rtl.f; \
	printf '%s\n' $(XCHECK_DIR)/cells.v $(SRAM_MODELS) $(XCHECK_NETLIST) tests/xcheck_tb.sv > $(XCHECK_DIR)/netlist.f; \
	overall=""; \
	for run in rtl netlist; do \
	    status=0; \
	    $(CHECK_SIM) -nospecify -f $(XCHECK_DIR)/$$run.f --top xcheck_tb > $(XCHECK_DIR)/$$run.log 2>&1 || status=$$?; \
	    grep -E '^(checked|core cycle|APB cycle)' $(XCHECK_DIR)/$$run.log | sed "s/^/$$run: /" >> $$report; \
	    verdict=$$($(VERDICT) $(XCHECK_DIR)/$$run.log $$status $(CHECK_WALL)); \
	    echo "$$run: $$verdict" >> $$report; \
	    [ "$$verdict" = PASS ] || overall="$$overall $$run: $${verdict#FAIL };"; \
	done; \
	if [ -z "$$overall" ]; then echo PASS >> $$report; else echo "FAIL$$overall" >> $$report; fi; \
	tail -3 $$report; \
	[ "$$(tail -1 $$report)" = PASS ]

# ----------------------------------------------------------------------------
# Latencies at the SRAM wrappers
# ----------------------------------------------------------------------------

# LATENCY_ARGS passes parameters to the testbench, for example
# -GENGINE_LATENCY=6 to see the check fail.
LATENCY_ARGS ?=
LATENCY_DIR   = $(CHECK_DIR)/latency

.PHONY: latency
latency:
	@rm -rf $(LATENCY_DIR) && mkdir -p $(LATENCY_DIR) $(REPORT_DIR)
	@report=$(REPORT_DIR)/latency.txt; \
	echo "latencies at the SRAM wrappers over one converging stripe$(if $(LATENCY_ARGS), with $(LATENCY_ARGS))" > $$report; \
	printf '%s\n' $(filter %_pkg.sv,$(RTL_FILES)) tb/qlc_model_pkg.sv $(filter-out %_pkg.sv,$(RTL_FILES)) \
	    $(RTL_MODELS) tests/latency_tb.sv > $(LATENCY_DIR)/files.f; \
	status=0; \
	$(CHECK_SIM) -f $(LATENCY_DIR)/files.f --top latency_tb $(LATENCY_ARGS) > $(LATENCY_DIR)/sim.log 2>&1 || status=$$?; \
	grep -E '^(stripe|engine|demapper|FIGURE|cycle|page)[: ]' $(LATENCY_DIR)/sim.log >> $$report; \
	$(VERDICT) $(LATENCY_DIR)/sim.log $$status $(CHECK_WALL) >> $$report; \
	grep '^FIGURE' $$report; tail -1 $$report; \
	[ "$$(tail -1 $$report)" = PASS ]
