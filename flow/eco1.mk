# ------------------------------------------------------------------
# eco1.mk    Release steps run on the ECO 1 layout
# ------------------------------------------------------------------

# Every output of the ECO goes under ECO_BUILD. Pointing ECO_BUILD at
# another folder moves the whole ECO part there, the layout included.
# A copied 8_eco.{odb,def,v} with scan_chains.txt can stand in for the
# ECO stage's own. Give -o on the copied 8_eco.odb, or the ECO stage
# routes that folder again, and leave out 8_eco.spef and final.def so
# that they are made from the copy.
ECO_BUILD           ?= build/eco1
ECO_FLOW_BUILD      ?= $(ECO_BUILD)/flow
ECO_SYNTH_DIR       ?= $(ECO_BUILD)/synth
ECO_POWER_BUILD     ?= $(ECO_BUILD)/power
ECO_POWER_USE_BUILD ?= $(ECO_BUILD)/power_use
ECO_BASE            ?= build/flow
ECO_DESIGN          ?= eco/design.json

# ---- Patched sources ------------------------------------------------

eco_design = $(shell $(PYTHON) -c "import json; d = json.load(open('$(ECO_DESIGN)')); print(' '.join($(1)))")

ECO_RTL_FILES := $(if $(wildcard $(ECO_DESIGN)),$(call eco_design,d['files']))
ECO_RTL_DIR   := $(patsubst %/,%,$(dir $(firstword $(ECO_RTL_FILES))))
ECO_TB_DIR    := $(if $(wildcard $(ECO_DESIGN)),$(call eco_design,d['bench']['inc'][:1]))

# ---- Sub-make -------------------------------------------------------
# The release's own targets, pointed at the ECO folders. The routed ECO
# database is never remade in the sub-make (-o), so nothing from
# floorplan to routing runs on the ECO folder. Recipes name $(MAKE)
# themselves, so that make sees them as recursive.

ECO_OVERRIDES = --no-print-directory -o $(ECO_FLOW_BUILD)/8_eco.odb \
                BUILD=$(ECO_BUILD) \
                FLOW_BUILD=$(ECO_FLOW_BUILD) \
                FLOW_NETLIST=$(ECO_SYNTH_DIR)/kws_chip.v \
                SYNTH_DIR=$(ECO_SYNTH_DIR) \
                POWER_BUILD=$(ECO_POWER_BUILD) \
                POWER_USE_BUILD=$(ECO_POWER_USE_BUILD) \
                UNIT_BUILD=$(ECO_BUILD) \
                CONFIG=$(ECO_CONFIG) \
                GATESIM_CONFIG=$(ECO_CONFIG) \
                RESET_DESIGN=$(ECO_DESIGN) \
                UNIT_RTL=$(ECO_RTL_DIR) \
                GATING_RTL=$(ECO_RTL_DIR) \
                UNIT_TB=$(ECO_TB_DIR) \
                GATESIM_TB_DIR=$(ECO_TB_DIR) \
                GATESIM_PACKAGE=$(ECO_TB_DIR)/kws_tb_pkg.sv \
                GATING_TB=$(ECO_TB_DIR) \
                RESET_TB=$(ECO_TB_DIR)

.PHONY: eco-synth eco-final eco-steps

# ---- Synthesis, extraction and final views ----------------------------
# These file rules stand back in the sub-make, where the Makefile and
# flow.mk name the same files.

ifneq ($(FLOW_BUILD),$(ECO_FLOW_BUILD))

$(ECO_SYNTH_DIR)/kws_chip.v: $(ECO_RTL_FILES) $(SYNTH_SDC) tools/synth.tcl
	$(MAKE) $(ECO_OVERRIDES) $@ RTL_FILES="$(ECO_RTL_FILES)"

$(ECO_FLOW_BUILD)/8_eco.spef: $(ECO_FLOW_BUILD)/8_eco.odb flow/extract.tcl $(FLOW_COMMON)
	@mkdir -p $(ECO_FLOW_BUILD)/logs
	@FLOW_BUILD=$(ECO_FLOW_BUILD) FLOW_STAGE=8_eco $(OPENROAD) flow/extract.tcl \
	    > $(ECO_FLOW_BUILD)/logs/8_eco_extract.log 2>&1 \
	    || { tail -20 $(ECO_FLOW_BUILD)/logs/8_eco_extract.log; exit 1; }

# The old final.def is removed first. With the database marked old
# (-o), the sub-make would otherwise keep it after a new ECO run.
$(ECO_FLOW_BUILD)/final.def: $(ECO_FLOW_BUILD)/8_eco.odb $(ECO_FLOW_BUILD)/8_eco.spef \
                             flow/final.tcl $(FLOW_LATE)
	@rm -f $@
	$(MAKE) $(ECO_OVERRIDES) $@

endif

eco-synth: $(ECO_SYNTH_DIR)/kws_chip.v

eco-final: $(ECO_FLOW_BUILD)/final.def
	$(MAKE) $(ECO_OVERRIDES) flow-final

# ---- Steps on the final layout ----------------------------------------

ECO_LAYOUT_STEPS = flow-clock flow-hold flow-clock-test flow-hold-test gds check-tm2 \
                   power ir ir-test power-use fill-timing fill-timing-test views views-test

.PHONY: $(addprefix eco-,$(ECO_LAYOUT_STEPS))

$(addprefix eco-,$(ECO_LAYOUT_STEPS)): eco-%: $(ECO_FLOW_BUILD)/final.def
	$(MAKE) $(ECO_OVERRIDES) $*

.PHONY: eco-gatesim eco-power-use-test

eco-gatesim: $(ECO_FLOW_BUILD)/final.def eco-rtl
	$(MAKE) $(ECO_OVERRIDES) gatesim

# The ECO folder holds no placed netlist, so the negative run takes the
# placed netlist of the release layout as its wrong activity.
eco-power-use-test: $(ECO_FLOW_BUILD)/final.def
	$(MAKE) $(ECO_OVERRIDES) power-use-test POWER_USE_WRONG_NETLIST=$(ECO_BASE)/5_place.v

# ---- Checks without the layout --------------------------------------

ECO_CHECK_STEPS = check-tm2-test antenna-strict antenna-strict-test

.PHONY: $(addprefix eco-,$(ECO_CHECK_STEPS))

$(addprefix eco-,$(ECO_CHECK_STEPS)): eco-%:
	$(MAKE) $(ECO_OVERRIDES) $*

# ---- Steps on the patched RTL and bench -------------------------------

ECO_SOURCE_STEPS = unit unit-test reset-check

.PHONY: $(addprefix eco-,$(ECO_SOURCE_STEPS)) eco-gate-idle eco-gate-idle-test

$(addprefix eco-,$(ECO_SOURCE_STEPS)): eco-%: eco-rtl
	$(MAKE) $(ECO_OVERRIDES) $* RTL_FILES="$(ECO_RTL_FILES)"

# The gating bench maps rtl/ in the release file list onto GATING_RTL,
# for its mutant copies as well, so it is given the release names.
eco-gate-idle eco-gate-idle-test: eco-%: eco-rtl
	$(MAKE) $(ECO_OVERRIDES) $* RTL_FILES="$(patsubst $(ECO_RTL_DIR)/%,rtl/%,$(ECO_RTL_FILES))"

# ---- Power against release 1.1 --------------------------------------
# Figures of the release 1.1 layout (commit da8480e) by the same
# scripts, from the run record Power of release 1.1, section 3. Each
# ECO figure must stay within 2% of its baseline either way.

ECO_POWER_BASE_IDLE    ?= 2.7137
ECO_POWER_BASE_AVERAGE ?= 2.740
ECO_POWER_BASE_DENSE   ?= 27.217
ECO_POWER_BASE_BIST    ?= 64.859
ECO_POWER_WITHIN       ?= 0.02

.PHONY: eco-power-targets eco-power-targets-test

eco-power-targets: $(ECO_FLOW_BUILD)/final.def
	$(MAKE) $(ECO_OVERRIDES) power-targets POWER_BASE_IDLE=$(ECO_POWER_BASE_IDLE) \
	    POWER_BASE_AVERAGE=$(ECO_POWER_BASE_AVERAGE) POWER_BASE_DENSE=$(ECO_POWER_BASE_DENSE) \
	    POWER_BASE_BIST=$(ECO_POWER_BASE_BIST) POWER_TARGETS_BOUNDS="--within $(ECO_POWER_WITHIN)"

# The judgement must fail on every figure against baselines moved 5% up
# and 5% down.
ECO_POWER_TARGETS_RUN = $(PYTHON) flow/power_targets.py --use $(ECO_POWER_USE_BUILD)/power_use.json \
                        --ir $(ECO_POWER_BUILD)/ir_report.json --within $(ECO_POWER_WITHIN)
ECO_POWER_MOVES       = 1.05 0.95

eco-power-targets-test: $(ECO_FLOW_BUILD)/final.def
	@test -f $(ECO_POWER_USE_BUILD)/power_use.json || $(MAKE) --no-print-directory eco-power-use
	@test -f $(ECO_POWER_BUILD)/ir_report.json || $(MAKE) --no-print-directory eco-power
	@for scale in $(ECO_POWER_MOVES); do \
	    log=$(ECO_POWER_USE_BUILD)/power_targets_fault_$$scale.log; \
	    if $(ECO_POWER_TARGETS_RUN) \
	            --base-idle $$(awk "BEGIN { print $(ECO_POWER_BASE_IDLE) * $$scale }") \
	            --base-average $$(awk "BEGIN { print $(ECO_POWER_BASE_AVERAGE) * $$scale }") \
	            --base-dense $$(awk "BEGIN { print $(ECO_POWER_BASE_DENSE) * $$scale }") \
	            --base-bist $$(awk "BEGIN { print $(ECO_POWER_BASE_BIST) * $$scale }") > $$log 2>&1; then \
	        cat $$log; echo "eco-power-targets passed against the baseline times $$scale"; exit 1; \
	    fi; \
	    for name in idle "dense traffic" "memory test" "average at use rate"; do \
	        grep -q "^FAIL  $$name " $$log \
	            || { cat $$log; echo "eco-power-targets did not fail on $$name at $$scale"; exit 1; }; \
	    done; \
	    echo "eco-power-targets fails against the baseline times $$scale:"; grep "^FAIL  " $$log; \
	done

# ---- All steps ------------------------------------------------------
# Every step runs even after a failure, and the target fails if any of
# them failed. The sign-off command itself is not part of this list.

ECO_STEPS := eco-rtl eco-synth eco-base-check eco-layout eco-final eco-report eco-report-test \
             eco-frozen-check eco-equiv eco-equiv-test eco-flow-clock-test eco-flow-hold-test \
             eco-gds eco-check-tm2 eco-check-tm2-test eco-antenna-strict eco-antenna-strict-test \
             eco-power eco-ir eco-ir-test eco-power-use eco-power-use-test \
             eco-power-targets eco-power-targets-test eco-fill-timing eco-fill-timing-test \
             eco-gatesim eco-views eco-views-test \
             eco-unit eco-unit-test eco-reset-check eco-gate-idle eco-gate-idle-test

eco-steps:
	@passed=0; failed=""; \
	for step in $(ECO_STEPS); do \
	    echo "eco-steps: make $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed="$$failed $$step"; fi; \
	done; \
	echo "eco-steps: $$passed of $(words $(ECO_STEPS)) ECO steps passed$${failed:+, failed:$$failed}"; \
	test -z "$$failed"
