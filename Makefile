# ------------------------------------------------------------------
# Makefile    Neman-KWS build, checks and hand-off views
# ------------------------------------------------------------------

include tools/tools.mk

PYTHON     ?= python3
SIGNOFF    ?= signoff

# ---- Die ------------------------------------------------------------
# One RTL and one flow build both dies. DIE=kws_chip_rect builds the
# rectangular die in build/rect, with its own design description (the
# part number's define), settings and sign-off configuration.

DIE        ?= kws_chip
DIES       := kws_chip kws_chip_rect

ifeq ($(DIE),kws_chip)
BUILD      := build
DESIGN     := design.json
DOC_SUFFIX :=
export FLOW_DIE_SETTINGS :=
else ifeq ($(DIE),kws_chip_rect)
BUILD      := build/rect
DESIGN     := design_rect.json
DOC_SUFFIX := _rect
export FLOW_DIE_SETTINGS := flow/settings_rect.tcl
else
$(error DIE must be kws_chip or kws_chip_rect, not $(DIE))
endif

# The layout stages export their paths, so a make for the other die,
# started from this one, must not take them from the environment.
ifneq ($(origin FLOW_BUILD),command line)
FLOW_BUILD   := $(BUILD)/flow
endif
ifneq ($(origin FLOW_NETLIST),command line)
FLOW_NETLIST := $(BUILD)/synth/kws_chip.v
endif

CONFIG     := signoff/$(DIE).toml

RTL_FILES  := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
RTL_DEFINES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN)')).get('defines') or []))")

.PHONY: all model test-model synth equiv early function ci clean scan-shift doc-scan doc-spares doc-pinout doc-picture signoff \
        signoff-die $(addprefix signoff-,$(DIES)) drc-extra bench power-sources power-sources-test

all: flow

# ---- Reference model ------------------------------------------------

model:
	$(PYTHON) model/gen_cases.py

test-model:
	$(PYTHON) model/test_model.py

# ---- Synthesis ------------------------------------------------------

SYNTH_DIR  := $(BUILD)/synth
SYNTH_SDC  := constraints/flow.sdc

synth: $(SYNTH_DIR)/kws_chip.v

$(SYNTH_DIR)/kws_chip.v: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(DESIGN)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) $(SYNTH_SDC) $(THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/synth.log

# ---- Layout ---------------------------------------------------------

-include flow/flow.mk
-include flow/gds.mk
-include flow/power.mk
-include flow/views.mk
-include flow/fill.mk
-include flow/eco.mk

# ---- Checks ---------------------------------------------------------

-include tools/checks.mk
-include tools/unit.mk
-include tools/gatesim.mk
-include tools/gating.mk
-include tests/proofs/proofs.mk

# Function group of sign-off: lock, design, bench, coverage and mutants
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# Constraints and exceptions on the placed design, every mode and corner
early: $(FLOW_BUILD)/5_place.def
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/5_place.def -j $(THREADS)

# IR-drop sources of the configuration on the supply pads' connections
power-sources: $(FLOW_BUILD)/4_pdn.odb flow/power_sources.py
	@mkdir -p $(FLOW_REPORTS)
	$(PYTHON) flow/power_sources.py --config $(CONFIG) --def $(FLOW_BUILD)/4_pdn.def \
	    --report $(FLOW_REPORTS)/power_sources.rpt

# The other die's sources lie off this die's grid, so the check must
# fail on them.
POWER_SOURCES_OTHER := $(filter-out $(CONFIG),$(DIES:%=signoff/%.toml))

power-sources-test: $(FLOW_BUILD)/4_pdn.odb flow/power_sources.py
	@mkdir -p $(FLOW_LOGS)
	@$(PYTHON) flow/power_sources.py --config $(POWER_SOURCES_OTHER) --def $(FLOW_BUILD)/4_pdn.def \
	    > $(FLOW_LOGS)/power_sources_other.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL  " $(FLOW_LOGS)/power_sources_other.log \
	        || ! tail -1 $(FLOW_LOGS)/power_sources_other.log | grep -q "^power sources: FAIL ("; then \
	    cat $(FLOW_LOGS)/power_sources_other.log; \
	    echo "power sources check gave $$status on $(POWER_SOURCES_OTHER)"; exit 1; \
	fi
	@echo "power sources check fails on $(POWER_SOURCES_OTHER): $$(tail -1 $(FLOW_LOGS)/power_sources_other.log)"

# Shift through every chain of the final netlist (tools/gatesim.mk)
scan-shift: gatesim-scan

# Chain list for test, from the stitched layout (committed)
doc-scan: $(FLOW_BUILD)/final.odb
	$(PYTHON) flow/scan_report.py --chains $(FLOW_BUILD)/scan_chains.txt --output doc/scan_chains$(DOC_SUFFIX).rst \
	    --title "Scan chains of $(DIE) for test"

# Spare and revision cells for a metal-only change, from the final
# layout (committed)
doc-spares: $(FLOW_BUILD)/final.def flow/spare_report.py
	$(PYTHON) flow/spare_report.py --def $(FLOW_BUILD)/final.def --output doc/spare_cells$(DOC_SUFFIX).rst --release "3.0, $(DIE)"

# Pinout of the integration datasheet, from the final layout (committed)
doc-pinout: $(FLOW_BUILD)/final.def flow/pinout_report.py
	$(PYTHON) flow/pinout_report.py --def $(FLOW_BUILD)/final.def --output doc/pinout$(DOC_SUFFIX).rst --die $(DIE)

# Placed picture of the README (committed)
doc-picture: $(FLOW_BUILD)/final.png
	convert $(FLOW_BUILD)/final.png -resize 900x doc/figures/$(DIE)_final.png

# The kit's extra DRC rules, which the sign-off configuration leaves out
# as a release of this size does. A run of its own on the final GDS,
# over an hour, with a copy of the configuration that turns them on.
DRC_EXTRA_DIR ?= $(BUILD)/drc_extra

drc-extra: $(FLOW_BUILD)/kws_chip.gds
	@mkdir -p $(DRC_EXTRA_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(CONFIG) > $(DRC_EXTRA_DIR)/$(DIE).toml
	@grep -q '^extra_rules = true$$' $(DRC_EXTRA_DIR)/$(DIE).toml \
	    || { echo "drc-extra: $(CONFIG) has no extra_rules line to turn on"; exit 1; }
	$(SIGNOFF) run $(DRC_EXTRA_DIR)/$(DIE).toml --only drc -j $(THREADS) -D flow_dir=$(FLOW_BUILD) \
	    --out $(DRC_EXTRA_DIR)/out

# ---- Sign-off --------------------------------------------------------
# Both dies from a clean checkout, side by side: each to GDS, the
# project's own measurements and their negative runs, the hand-off views
# and every check of the sign-off command. Every step runs even after a
# failure, and a die fails if any of them failed. THREADS is each die's.
# The sign-off runs of the two dies take turns: side by side they took
# over 42 of the machine's 48 GB.

SIGNOFF_STEPS := flow flow-check-test power-sources power-sources-test \
                 flow-final flow-final-check flow-final-check-test \
                 flow-clock-test flow-hold-test \
                 gds check-tm2 check-tm2-test antenna-strict antenna-strict-test \
                 power ir ir-test power-use power-use-test power-targets power-targets-test \
                 power-previous power-previous-test \
                 fill-timing fill-timing-test gatesim views views-test \
                 unit unit-test reset-check gate-idle gate-idle-test
SIGNOFF_FLAGS ?=

signoff:
	@$(MAKE) --no-print-directory --output-sync=recurse -j $(words $(DIES)) \
	    $(addprefix signoff-,$(DIES))

$(addprefix signoff-,$(DIES)): signoff-%:
	@$(MAKE) --no-print-directory DIE=$* signoff-die

signoff-die:
	@passed=0; failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "signoff $(DIE): make $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed="$$failed $$step"; fi; \
	done; \
	echo "signoff $(DIE): $$passed of $(words $(SIGNOFF_STEPS)) own steps passed$${failed:+, failed:$$failed}"; \
	mkdir -p build; flock build/signoff.lock $(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	echo "signoff $(DIE): own steps $$passed of $(words $(SIGNOFF_STEPS)), sign-off command exit $$status"; \
	test -z "$$failed" && test $$status -eq 0

# ---- Continuous integration ------------------------------------------

# Every check runs, even after a failure, and the count comes from
# their exit codes. The rectangular die differs from the chip only in
# its part number and its layout, so its function checks are the bench
# runs alone, which check its codes.
CI_CHECKS      := test-model unit unit-test reset-check gate-idle gate-idle-test function \
                  flow-check flow-check-test power-sources power-sources-test equiv early
CI_RECT_CHECKS := bench reset-check flow-check flow-check-test power-sources power-sources-test \
                  equiv early

# The bench runs of sign-off, on this die's design description
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

ci:
	@passed=0; failed=""; \
	for check in $(addprefix kws_chip:,$(CI_CHECKS)) $(addprefix kws_chip_rect:,$(CI_RECT_CHECKS)); do \
	    die=$${check%%:*}; target=$${check#*:}; \
	    echo "ci: make DIE=$$die $$target"; \
	    if $(MAKE) --no-print-directory DIE=$$die $$target; then passed=$$((passed + 1)); \
	    else failed="$$failed $$check"; fi; \
	done; \
	echo "ci: $$passed of $(words $(CI_CHECKS) $(CI_RECT_CHECKS)) checks passed$${failed:+, failed:$$failed}"; \
	test -z "$$failed"

clean:
	rm -rf $(BUILD)/*
