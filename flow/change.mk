# ============================================================================
# change.mk : metal-only changes on the routed base and the base digest
# ============================================================================

CHANGE      ?=
CHANGE_DIR  ?= $(BUILD)/$(VARIANT)-$(CHANGE)
BASE_DIGEST ?= eco/base.digest
DIGEST_PY   ?= $(PYTHON_EXE)

ifneq ($(filter metal_change signoff-change masks compare_views picture_change,$(MAKECMDGOALS)),)
ifeq ($(CHANGE),)
$(error name the change with CHANGE=NAME, a folder of eco/)
endif
ifeq ($(wildcard eco/$(CHANGE)/change.tcl),)
$(error eco/$(CHANGE)/change.tcl does not exist)
endif
endif

# ----------------------------------------------------------------------------
# Base digest
# ----------------------------------------------------------------------------

# The digest lists every instance and a checksum of each base layer of the
# GDS. A rebuilt base must give the committed digest before any change is
# made on it.
.PHONY: base_digest check_base
base_digest: $(BUILD_DIR)/base.digest

$(BUILD_DIR)/base.digest: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.def scripts/base_digest.py
	$(DIGEST_PY) scripts/base_digest.py --def $(BUILD_DIR)/final.def --gds $(BUILD_DIR)/final.gds --output $@

check_base: $(BUILD_DIR)/base.digest
	@if [ ! -f $(BASE_DIGEST) ]; then \
	    echo "check_base: $(BASE_DIGEST) does not exist, so the rebuilt base cannot be checked"; exit 1; fi
	@if ! cmp -s $(BASE_DIGEST) $<; then \
	    diff $(BASE_DIGEST) $< > $<.diff; \
	    echo "check_base: the rebuilt base $< differs from $(BASE_DIGEST) in $$(grep -c '^>' $<.diff) lines"; \
	    echo "check_base: first differing lines of each kind (< committed, > rebuilt), all in $<.diff"; \
	    for kind in '#' layer instances; do grep -m 4 "^[<>] $$kind" $<.diff; done; exit 1; fi
	@echo "check_base: $< equals $(BASE_DIGEST)"

# ----------------------------------------------------------------------------
# Change stage
# ----------------------------------------------------------------------------

CHANGE_PATCH := $(wildcard eco/$(CHANGE)/rtl.patch)
CHANGE_ENV    = $(FLOW_ENV) CHANGE=$(CHANGE) CHANGE_DIR=$(CHANGE_DIR) CHANGE_SCRIPT=eco/$(CHANGE)/change.tcl

# The RTL, tests, bench and design file are copied and patched, never edited
# in place. The patched design file then names the copy: every rtl/, tb/ and
# tests/ path moves into the change folder, and the rest stays as patched.
$(CHANGE_DIR)/stamps/patch.sum: $(shell find rtl tests tb -type f | sort) design.json $(CHANGE_PATCH) FORCE
	$(call content_stamp)

$(CHANGE_DIR)/rtl/.patched: $(CHANGE_DIR)/stamps/patch.sum
	rm -rf $(CHANGE_DIR)/rtl $(CHANGE_DIR)/tests $(CHANGE_DIR)/tb $(CHANGE_DIR)/design.json
	mkdir -p $(CHANGE_DIR)
	cp -r rtl tests tb design.json $(CHANGE_DIR)/
	$(if $(CHANGE_PATCH),patch -p1 -s -t -N -d $(CHANGE_DIR) -i $(CURDIR)/$(CHANGE_PATCH))
	sed -i -E 's#"(rtl|tb|tests)/#"$(CHANGE_DIR)/\1/#g' $(CHANGE_DIR)/design.json
	$(PYTHON) -m json.tool $(CHANGE_DIR)/design.json > /dev/null
	touch $@

$(CHANGE_DIR)/design.json: $(CHANGE_DIR)/rtl/.patched

$(CHANGE_DIR)/final.odb: $(BUILD_DIR)/final.odb $(CHANGE_DIR)/stamps/change.sum
	@mkdir -p $(CHANGE_DIR)/reports
	rm -rf $(CHANGE_DIR)/final.gds $(CHANGE_DIR)/views
	$(CHANGE_ENV) $(PNR) flow/metal_change.tcl > $(CHANGE_DIR)/metal_change.log 2>&1 || (tail -30 $(CHANGE_DIR)/metal_change.log; exit 1)

$(CHANGE_DIR)/stamps/change.sum: $(COMMON_SCRIPTS) $(SDC_FILES) flow/metal_change.tcl eco/$(CHANGE)/change.tcl FORCE
	$(call content_stamp,THREADS=$(THREADS))

# The GDS and the views come from flow.mk's own rules run on the change
# folder. Its final database is taken as given (-o), so that make does not
# look for the stages before it there.
CHANGE_MAKE = $(MAKE) --no-print-directory CHANGE= BUILD_DIR=$(CHANGE_DIR) THREADS=$(THREADS) -o $(CHANGE_DIR)/final.odb

.PHONY: metal_change signoff-change
metal_change: check_base
	$(MAKE) --no-print-directory CHANGE=$(CHANGE) THREADS=$(THREADS) $(CHANGE_DIR)/synth/$(DESIGN).v $(CHANGE_DIR)/final.odb
	$(CHANGE_MAKE) gds views
	@sed -n '1,13p' $(CHANGE_DIR)/reports/change.txt

# ----------------------------------------------------------------------------
# Masks and views against the base
# ----------------------------------------------------------------------------

# Every layer of the change's GDS is compared with the base's, and a base
# layer that differs fails. The views' differences are listed, and only a
# view that cannot be read fails.
.PHONY: masks compare_views picture_change
masks:
	@mkdir -p $(CHANGE_DIR)/reports && rm -f $(CHANGE_DIR)/reports/masks.txt
	@$(DIGEST_PY) scripts/compare_masks.py --base $(BUILD_DIR)/final.gds --change $(CHANGE_DIR)/final.gds \
	    --report $(CHANGE_DIR)/reports/masks.txt > $(CHANGE_DIR)/reports/masks.log 2>&1; \
	$(call check_verdict,$(CHANGE_DIR)/reports/masks.txt)

compare_views: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ff.lib
	@mkdir -p $(CHANGE_DIR)/reports && rm -f $(CHANGE_DIR)/reports/compare_views.txt
	@$(PYTHON) scripts/compare_views.py --base $(VIEWS) --change $(CHANGE_DIR)/views --design $(DESIGN) \
	    > $(CHANGE_DIR)/reports/compare_views.txt 2> $(CHANGE_DIR)/reports/compare_views.log; \
	$(call check_verdict,$(CHANGE_DIR)/reports/compare_views.txt)

# The metal that the change adds or removes, on M2 to M7, over the macros
picture_change:
	@mkdir -p $(CHANGE_DIR)/reports
	QT_QPA_PLATFORM=offscreen $(DIGEST_PY) scripts/change_picture.py --base $(BUILD_DIR)/final.gds \
	    --change $(CHANGE_DIR)/final.gds --output $(CHANGE_DIR)/reports/change.png

# ----------------------------------------------------------------------------
# Sign-off of a change
# ----------------------------------------------------------------------------

# A change that needs entries of its own (crossings) has its own file, which
# includes signoff/qlc_ldpc-change.toml. A change is signed off like the
# base, with its patched copy as the source of the RTL, bench and models,
# its own folder as the build and the base's final layout as the start of
# the frozen check. SIGNOFF_FLAGS (--record, --release) apply as to the base.
CHANGE_SIGNOFF = $(firstword $(wildcard signoff/$(DESIGN)-$(CHANGE).toml) signoff/$(DESIGN)-change.toml)
CHANGE_VARS    = -D src=$(CHANGE_DIR) -D build=$(CHANGE_DIR) -D base=$(BUILD_DIR)

signoff-change: $(CHANGE_DIR)/design.json
	$(SIGNOFF) run $(CHANGE_SIGNOFF) $(SIGNOFF_FLAGS) $(CHANGE_VARS) -j $(THREADS) --out $(BUILD)/signoff/$(DESIGN)-$(CHANGE)
