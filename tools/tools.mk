# ============================================================================
# tools.mk : tool commands and the steps that run them
# ============================================================================

SYNTH     ?= gatesyn
PNR       ?= laypnr -exit
OPENROAD  ?= openroad -exit -no_init
EQCHECK   ?= eqcheck
SIM       ?= poppy sim

DESIGN    ?= qlc_ldpc
LANES     ?= 32
VARIANT   ?= $(if $(filter 32,$(LANES)),$(DESIGN),$(DESIGN)-lanes$(LANES))
BUILD     ?= build
BUILD_DIR ?= $(BUILD)/$(VARIANT)
THREADS   ?= 4
FLOW_SDC  ?= constraints/flow.sdc

# The checks read rtl/, tb/ and tests/ under SOURCE: the checkout, or the
# patched copy in a change's build folder.
SOURCE    ?= .
src        = $(patsubst ./%,%,$(addprefix $(SOURCE)/,$(1)))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_EFFORT ?= medium
SLVT_PRICE   ?= 0.04
RTL_FILES    := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
SYNTH_DIR    := $(BUILD_DIR)/synth
SYNTH_ENV     = DESIGN=$(DESIGN) LANES=$(LANES) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) \
                RTL_LIST=$(SYNTH_DIR)/rtl.f SDC_FILE=$(FLOW_SDC) SLVT_PRICE=$(SLVT_PRICE) \
                SYNTH_EFFORT=$(SYNTH_EFFORT)

$(BUILD_DIR)/stamps/synth.sum: $(RTL_FILES) tools/synth.tcl $(FLOW_SDC) constraints/common.tcl FORCE
	$(call content_stamp,LANES=$(LANES) SLVT_PRICE=$(SLVT_PRICE) SYNTH_EFFORT=$(SYNTH_EFFORT))

$(SYNTH_DIR)/$(DESIGN).v: $(BUILD_DIR)/stamps/synth.sum
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl.f
	$(SYNTH_ENV) $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E 'FLOW-040|^cells|^registers|^area|worst slack' $(SYNTH_DIR)/synth.log

.PHONY: synth synth_modules
synth: $(SYNTH_DIR)/$(DESIGN).v

# Cells by module, from a second build that groups the flat result into the
# RTL's modules. Its netlist is not used by the layout.
synth_modules: $(BUILD_DIR)/stamps/synth.sum
	@mkdir -p $(BUILD_DIR)/synth_modules
	@printf '%s\n' $(RTL_FILES) > $(BUILD_DIR)/synth_modules/rtl.f
	$(SYNTH_ENV) SYNTH_DIR=$(BUILD_DIR)/synth_modules RTL_LIST=$(BUILD_DIR)/synth_modules/rtl.f SYNTH_MODULES=1 \
	    $(SYNTH) tools/synth.tcl > $(BUILD_DIR)/synth_modules/synth.log 2>&1 || (tail -20 $(BUILD_DIR)/synth_modules/synth.log; exit 1)

# ----------------------------------------------------------------------------
# Synthesis of a metal change's patched RTL
# ----------------------------------------------------------------------------

# The patched copy in the change folder is synthesised as the base was. Its
# netlist is the reference of the change's equivalence check.
CHANGE     ?=
CHANGE_DIR ?= $(BUILD)/$(VARIANT)-$(CHANGE)

$(CHANGE_DIR)/synth/$(DESIGN).v: $(CHANGE_DIR)/rtl/.patched tools/synth.tcl $(FLOW_SDC) constraints/common.tcl
	@mkdir -p $(@D)
	@{ ls $(CHANGE_DIR)/rtl/*_pkg.sv; ls $(CHANGE_DIR)/rtl/*.sv | grep -v '_pkg\.sv$$'; } > $(@D)/rtl.f
	$(SYNTH_ENV) SYNTH_DIR=$(@D) RTL_LIST=$(@D)/rtl.f $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E '^cells|^registers|^area' $(@D)/synth.log

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

# eqcheck refuses paths through a link and inputs in its working folder, so it
# runs in the real build folder with its inputs one level down. The scan
# outputs are taken off both sides and scan_en is held at 0.
EQ_DIR   = $(realpath $(BUILD_DIR))/eqcheck
PLATFORM = $(FLOW_HOME)/platforms/asap7
EQ_LIB_FILES = $(foreach vt,LVT SLVT,\
    $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(foreach group,AO OA SIMPLE,$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
    $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz) \
    $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram7_64x256,$(PLATFORM)/lib/NLDM/$(macro).lib)
EQ_WALL ?= 3600

.PHONY: equivalence
equivalence: $(BUILD_DIR)/placed.odb
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top $(DESIGN) -G LANES=$(LANES) $(foreach lib,$(EQ_LIB_FILES),--lib $(lib)) \
	    --remove-port scan_out -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\(\s*scan_out\s*,/(/; s/\n\s*scan_out,//; s/\boutput (\[15:0\] )?scan_out;/wire $$1scan_out;/' \
	    $(BUILD_DIR)/placed.v > $(EQ_DIR)/in/placed.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/placed.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQ_LIB_FILES),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk_core', 'clk_apb']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(EQ_WALL)" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status

comma := ,
