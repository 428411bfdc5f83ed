# ============================================================================
# checks.mk : scan shift, four-state and latency checks
# ============================================================================

CHECK_DIR     = $(BUILD_DIR)/checks
REPORT_DIR    = $(BUILD_DIR)/reports
CHECK_WALL   ?= 1800
CHECK_SIM     = timeout $(CHECK_WALL) $(SIM) --timescale 1ns/1ps --seed 1 --threads 2 --build-threads 4
CELL_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_MODELS  := $(call src,tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv)
RTL_MODELS   := $(call src,tb/models/ICGx2_ASAP7_75t_L.sv tests/models/TIEHIx1_ASAP7_75t_L.sv \
                           tests/models/TIELOx1_ASAP7_75t_L.sv) $(SRAM_MODELS)
CHECK_RTL     = $(patsubst ./%,%,$(wildcard $(SOURCE)/rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard $(SOURCE)/rtl/*.sv)))
VERDICT       = sh scripts/check_verdict.sh

# Each check writes reports/NAME.txt, whose last line is PASS or FAIL with
# the reason, and exits non-zero unless it passed. A missing input, a run
# that ends without a verdict and a time-out are failures. The RTL, models
# and benches come from SOURCE (CHECK_RTL is its RTL).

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
	printf '%s\n' $(SCAN_DIR)/cells.v $(SRAM_MODELS) $(SCAN_NETLIST) $(call src,tests/scan_tb.sv) > $(SCAN_DIR)/files.f; \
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
# unknown once the internal resets have ended. A change names the registers
# that it adds (XCHECK_REGISTERS, by their RTL names), which the RTL run
# follows, and a third run follows its final netlist (XCHECK_FINAL), where
# they stand on the spare flops whose outputs its report (CHANGE_REPORT)
# connects. Each must be known by the end of the run and stay known. The
# final netlist's scan outputs are not judged, because each chain ends
# there on a register that may hold data without a reset.
XCHECK_NETLIST   ?= $(SYNTH_DIR)/$(DESIGN).v
XCHECK_FINAL     ?=
XCHECK_REGISTERS ?=
XCHECK_DIR        = $(CHECK_DIR)/xcheck

.PHONY: xcheck
xcheck:
	@rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)/rtl $(XCHECK_DIR)/netlist $(XCHECK_DIR)/final $(REPORT_DIR)
	@set -f; report=$(REPORT_DIR)/xcheck.txt; \
	echo "four-state run of the RTL and of $(XCHECK_NETLIST)$(if $(XCHECK_FINAL), and $(XCHECK_FINAL)) from an all-X start" > $$report; \
	for file in $(XCHECK_NETLIST) $(XCHECK_FINAL); do \
	    [ -f $$file ] || { echo "FAIL missing $$file" | tee -a $$report; exit 1; }; \
	done; \
	registers="$(XCHECK_REGISTERS)"; spares=""; runs="rtl netlist"; \
	if [ -n "$$registers" ]; then \
	    [ -n "$(XCHECK_FINAL)" ] || { echo "FAIL no final netlist (XCHECK_FINAL) for the registers $$registers" | tee -a $$report; exit 1; }; \
	    [ -f "$(CHANGE_REPORT)" ] || { echo "FAIL no change report '$(CHANGE_REPORT)' for the spare flops" | tee -a $$report; exit 1; }; \
	    spares=$$(sed -n 's/^ *after //p' $(CHANGE_REPORT) | tr ' ' '\n' | sed -n 's#^\(spare_r[0-9]*_c[0-9]*_sdfh_[0-9]*\)/QN$$#\1.QN#p' | sort -u); \
	    if [ $$(echo $$spares | wc -w) -ne $$(echo $$registers | wc -w) ]; then \
	        echo "FAIL $(CHANGE_REPORT) connects $$(echo $$spares | wc -w) spare flop outputs for $$(echo $$registers | wc -w) registers" | tee -a $$report; exit 1; fi; \
	    echo "registers:" $$registers >> $$report; \
	    echo "spare flops:" $$spares >> $$report; \
	fi; \
	[ -z "$(XCHECK_FINAL)" ] || runs="$$runs final"; \
	for run in $$runs; do \
	    case $$run in rtl) names="$$registers" ;; final) names="$$spares" ;; *) names="" ;; esac; \
	    index=0; \
	    { echo "localparam bit SCAN_JUDGED = $$([ $$run = final ] && echo 0 || echo 1);"; \
	      echo "localparam int WATCHED = $$(echo $$names | wc -w);"; \
	      echo "wire   [WATCHED:0] watched;"; \
	      echo "string watched_name [WATCHED + 1];"; \
	      for name in $$names; do \
	          echo "assign watched[$$index] = dut.$$name;"; \
	          echo "initial watched_name[$$index] = \"$$name\";"; \
	          index=$$((index + 1)); \
	      done; \
	      echo "assign watched[WATCHED] = 1'b0;"; } > $(XCHECK_DIR)/$$run/xcheck_run.svh; \
	done; \
	$(PYTHON) scripts/cell_models.py --liberty-dir $(CELL_LIBERTY) --output $(XCHECK_DIR)/cells.v \
	    $(XCHECK_NETLIST) $(XCHECK_FINAL) >> $$report 2>&1 || { echo "FAIL $$(tail -1 $$report)" | tee -a $$report; exit 1; }; \
	printf '%s\n' $(CHECK_RTL) $(RTL_MODELS) $(call src,tests/xcheck_tb.sv) > $(XCHECK_DIR)/rtl.f; \
	printf '%s\n' $(XCHECK_DIR)/cells.v $(SRAM_MODELS) $(XCHECK_NETLIST) $(call src,tests/xcheck_tb.sv) > $(XCHECK_DIR)/netlist.f; \
	[ -z "$(XCHECK_FINAL)" ] || \
	    printf '%s\n' $(XCHECK_DIR)/cells.v $(SRAM_MODELS) $(XCHECK_FINAL) $(call src,tests/xcheck_tb.sv) > $(XCHECK_DIR)/final.f; \
	overall=""; \
	for run in $$runs; do \
	    status=0; \
	    $(CHECK_SIM) -nospecify -f $(XCHECK_DIR)/$$run.f +incdir+$(XCHECK_DIR)/$$run --top xcheck_tb \
	        > $(XCHECK_DIR)/$$run.log 2>&1 || status=$$?; \
	    grep -E '^(checked|core cycle|APB cycle|register)' $(XCHECK_DIR)/$$run.log | sed "s/^/$$run: /" >> $$report; \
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
	printf '%s\n' $(filter %_pkg.sv,$(CHECK_RTL)) $(call src,tb/qlc_model_pkg.sv) $(filter-out %_pkg.sv,$(CHECK_RTL)) \
	    $(RTL_MODELS) $(call src,tests/latency_tb.sv) > $(LATENCY_DIR)/files.f; \
	status=0; \
	$(CHECK_SIM) -f $(LATENCY_DIR)/files.f --top latency_tb $(LATENCY_ARGS) > $(LATENCY_DIR)/sim.log 2>&1 || status=$$?; \
	grep -E '^(stripe|engine|demapper|FIGURE|cycle|page)[: ]' $(LATENCY_DIR)/sim.log >> $$report; \
	$(VERDICT) $(LATENCY_DIR)/sim.log $$status $(CHECK_WALL) >> $$report; \
	grep '^FIGURE' $$report; tail -1 $$report; \
	[ "$$(tail -1 $$report)" = PASS ]
