# ------------------------------------------------------------------
# Makefile    Neman-KWS build, checks and hand-off views
# ------------------------------------------------------------------

include tools/tools.mk

BUILD      := build
PYTHON     ?= python3
SIGNOFF    ?= signoff
CONFIG     := signoff/kws_chip.toml

RTL_FILES  := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all model test-model synth equiv early function ci clean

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

$(SYNTH_DIR)/kws_chip.v: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl design.json
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) $(SYNTH_DIR) $(SYNTH_SDC) $(THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "^(cells|registers|area|worst slack)" $(SYNTH_DIR)/synth.log

# ---- Layout ---------------------------------------------------------

-include flow/flow.mk
-include flow/gds.mk
-include flow/power.mk

# ---- Checks ---------------------------------------------------------

-include tools/checks.mk

# Function group of sign-off: lock, design, bench, coverage and mutants
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# Constraints and exceptions on the placed design, every mode and corner
early: $(FLOW_BUILD)/5_place.def
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_BUILD)/5_place.def -j $(THREADS)

# ---- Continuous integration ------------------------------------------

ci: test-model reset-check function flow-check flow-check-test equiv early
	@echo "ci: 7 passed, 0 failed"

clean:
	rm -rf $(BUILD)/*
