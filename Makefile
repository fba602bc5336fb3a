# ------------------------------------------------------------------
# Makefile    Neman-KWS build, checks and hand-off views
# ------------------------------------------------------------------

include tools/tools.mk

PYTHON     ?= python3
SIGNOFF    ?= env -u CLK_PERIOD signoff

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
CLK_PERIOD := 9.09
RELEASE    := 3.2
CONFIGS    := signoff/kws_chip.toml signoff/kws_chip_110.toml
# The wake outputs miss their budget at 9.09 ns (specification 14.2,
# signoff/pending), so the fill timing of the grade judges their setup
# apart, and fill-timing-100 judges them at 10 ns.
FILL_OPEN_ENDPOINTS := wake[[]*]
export FLOW_DIE_SETTINGS :=
else ifeq ($(DIE),kws_chip_rect)
BUILD      := build/rect
DESIGN     := design_rect.json
DOC_SUFFIX := _rect
CLK_PERIOD := 10.0
RELEASE    := 3.2
CONFIGS    := signoff/kws_chip_rect.toml
export FLOW_DIE_SETTINGS := flow/settings_rect.tcl
else
$(error DIE must be kws_chip or kws_chip_rect, not $(DIE))
endif

# The die's grade: the CLK period that synthesis and the layout close
# at (constraints/clocks.tcl). The L-shaped die is laid out for 110 MHz
# and signed off at both clocks. The sign-off command takes the period
# of each configuration's modes alone.
export CLK_PERIOD

# The layout stages export their paths, so a make for the other die,
# started from this one, must not take them from the environment.
ifneq ($(origin FLOW_BUILD),command line)
FLOW_BUILD   := $(BUILD)/flow
endif
ifneq ($(origin FLOW_NETLIST),command line)
FLOW_NETLIST := $(BUILD)/synth/kws_chip.v
endif

CONFIG     ?= signoff/$(DIE).toml
CONFIG_NAME = $(basename $(notdir $(CONFIG)))

RTL_FILES  := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN)'))['files']))")
RTL_DEFINES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN)')).get('defines') or []))")

.PHONY: all model test-model synth equiv early function ci clean design-grade design-grade-test scan-shift doc-scan doc-spares doc-pinout doc-picture signoff \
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

# Synthesis reads every constraint file that the SDC sources, and the
# grade's period, which is kept in the build so that a build for another
# grade starts again from synthesis.
SYNTH_CONSTRAINTS := $(SYNTH_SDC) $(wildcard constraints/*.tcl)

.PHONY: synth-grade
$(SYNTH_DIR)/grade.txt: synth-grade
	@mkdir -p $(SYNTH_DIR)
	@echo "CLK_PERIOD $(CLK_PERIOD)" | cmp -s - $@ || echo "CLK_PERIOD $(CLK_PERIOD)" > $@

$(SYNTH_DIR)/kws_chip.v: $(RTL_FILES) $(SYNTH_CONSTRAINTS) $(SYNTH_DIR)/grade.txt tools/synth.tcl $(DESIGN)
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
-include tools/write_edges.mk
-include tests/proofs/proofs.mk

# Function group of sign-off: lock, design, bench, coverage and mutants
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(BUILD)/signoff/function/$(CONFIG_NAME)

# Constraints and exceptions on the placed design, every mode and corner
early: $(FLOW_BUILD)/5_place.def
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/5_place.def -j $(THREADS) \
	    --out $(BUILD)/signoff/early/$(CONFIG_NAME)

# IR-drop sources of the configuration on the supply pads' connections
power-sources: $(FLOW_BUILD)/4_pdn.odb flow/power_sources.py
	@mkdir -p $(FLOW_REPORTS)
	$(PYTHON) flow/power_sources.py --config $(CONFIG) --def $(FLOW_BUILD)/4_pdn.def \
	    --report $(FLOW_REPORTS)/power_sources.rpt

# The other die's sources lie off this die's grid, so the check must
# fail on them.
POWER_SOURCES_OTHER := $(filter-out signoff/$(DIE).toml,$(DIES:%=signoff/%.toml))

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
	$(PYTHON) flow/spare_report.py --def $(FLOW_BUILD)/final.def --output doc/spare_cells$(DOC_SUFFIX).rst --release "$(RELEASE), $(DIE)"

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
                 flow-final flow-final-check flow-final-check-test split-nets-test \
                 flow-clock-test flow-hold-test \
                 gds check-tm2 check-tm2-test antenna-strict antenna-strict-test \
                 power ir ir-test power-use power-use-test power-targets power-targets-test \
                 power-previous power-previous-test \
                 fill-timing fill-timing-test gatesim views views-test \
                 unit unit-test reset-check gate-idle gate-idle-test
SIGNOFF_FLAGS ?=

# Steps of the L-shaped die's two grades on its one layout: power at both
# clocks, fill timing and views at 100 MHz, and the write timing at both
# periods. power-targets makes the 100 MHz workloads that it judges.
SIGNOFF_STEPS_kws_chip      := power-grade power-grade-test fill-timing-100 views-100 \
                               write-edges write-edges-test
SIGNOFF_STEPS_kws_chip_rect :=
DIE_STEPS := $(SIGNOFF_STEPS) $(SIGNOFF_STEPS_$(DIE))

signoff:
	@$(MAKE) --no-print-directory --output-sync=recurse -j $(words $(DIES)) \
	    $(addprefix signoff-,$(DIES))

$(addprefix signoff-,$(DIES)): signoff-%:
	@$(MAKE) --no-print-directory DIE=$* signoff-die

signoff-die:
	@passed=0; failed=""; \
	for step in $(DIE_STEPS); do \
	    echo "signoff $(DIE): make $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed="$$failed $$step"; fi; \
	done; \
	echo "signoff $(DIE): $$passed of $(words $(DIE_STEPS)) own steps passed$${failed:+, failed:$$failed}"; \
	mkdir -p build; status=0; \
	for config in $(CONFIGS); do \
	    flock build/signoff.lock $(SIGNOFF) run $$config -j $(THREADS) $(SIGNOFF_FLAGS); code=$$?; \
	    echo "signoff $(DIE): $$config exit $$code"; \
	    test $$code -eq 0 || status=1; \
	done; \
	echo "signoff $(DIE): own steps $$passed of $(words $(DIE_STEPS)), sign-off command exit $$status"; \
	test -z "$$failed" && test $$status -eq 0

# ---- Continuous integration ------------------------------------------

# Every check runs, even after a failure, and the count comes from
# their exit codes. The rectangular die differs from the chip only in
# its part number and its layout, so its function checks are the bench
# runs alone, which check its codes.
CI_CHECKS      := test-model unit unit-test reset-check gate-idle gate-idle-test function \
                  write-edges write-edges-test split-nets-test \
                  flow-check flow-check-test power-sources power-sources-test equiv early
CI_RECT_CHECKS := bench reset-check flow-check flow-check-test power-sources power-sources-test \
                  equiv early
CI_110_CHECKS  := design-grade design-grade-test function early

# The 110 MHz grade's design description is the chip's with the grade's
# clk period, and the check must fail on the rectangular die's, which
# differs in its define and its bench
design-grade:
	$(PYTHON) tests/grade/design_grade.py design.json design_110.json --period 9.09

design-grade-test:
	@if $(PYTHON) tests/grade/design_grade.py design.json design_rect.json --period 10.0 \
	        > $(BUILD)/design_grade_test.log 2>&1; then \
	    cat $(BUILD)/design_grade_test.log; echo "design-grade passed on design_rect.json"; exit 1; fi
	@grep -q "^FAIL  design_rect.json: defines differs" $(BUILD)/design_grade_test.log \
	    || { cat $(BUILD)/design_grade_test.log; echo "design-grade failed, but not on the define"; exit 1; }
	@echo "design-grade fails on design_rect.json:"; grep "^FAIL" $(BUILD)/design_grade_test.log

# The bench runs of sign-off, on this die's design description
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench/$(CONFIG_NAME)

ci:
	@passed=0; failed=""; \
	for check in $(addprefix kws_chip:,$(CI_CHECKS)) $(addprefix kws_chip_rect:,$(CI_RECT_CHECKS)) \
	             $(addprefix kws_chip_110:,$(CI_110_CHECKS)); do \
	    name=$${check%%:*}; target=$${check#*:}; \
	    case $$name in \
	        kws_chip_110) options="DIE=kws_chip CONFIG=signoff/kws_chip_110.toml" ;; \
	        *) options="DIE=$$name" ;; \
	    esac; \
	    echo "ci: make $$options $$target"; \
	    if $(MAKE) --no-print-directory $$options $$target; then passed=$$((passed + 1)); \
	    else failed="$$failed $$check"; fi; \
	done; \
	echo "ci: $$passed of $(words $(CI_CHECKS) $(CI_RECT_CHECKS) $(CI_110_CHECKS)) checks passed$${failed:+, failed:$$failed}"; \
	test -z "$$failed"

clean:
	rm -rf $(BUILD)/*
