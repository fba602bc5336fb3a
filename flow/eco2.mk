# ------------------------------------------------------------------
# eco2.mk    Release 2.1 metal-only change and its release steps
# ------------------------------------------------------------------

# Every output of the change goes under ECO_BUILD, the layout included.
# A copied 8_eco.{odb,def,v} with its cell record and chain file can
# stand in for the stage's own. Give -o on the copied 8_eco.odb, or the
# stage runs again on that folder.
ECO_BUILD           ?= build/eco2
ECO_FLOW_BUILD      ?= $(ECO_BUILD)/flow
ECO_SYNTH_DIR       ?= $(ECO_BUILD)/synth
ECO_POWER_BUILD     ?= $(ECO_BUILD)/power
ECO_POWER_USE_BUILD ?= $(ECO_BUILD)/power_use
ECO_BASE            ?= build/flow
ECO_DESIGN          ?= eco/design.json
ECO_BASE_HASH       := eco/base.sha256
ECO_SETTINGS        := flow/settings_eco2.tcl
ECO_CONFIG          := signoff/kws_chip_eco2.toml

# Nets the change may reroute (specification, section 13.7), the same
# bound as the nets_rerouted goal of the sign-off configuration
ECO2_MAX_REROUTED   ?= 170

# ---- Patched sources ------------------------------------------------

eco_design = $(shell $(PYTHON) -c "import json; d = json.load(open('$(ECO_DESIGN)')); print(' '.join($(1)))")

ECO_RTL_FILES := $(if $(wildcard $(ECO_DESIGN)),$(call eco_design,d['files']))
ECO_RTL_DIR   := $(patsubst %/,%,$(dir $(firstword $(ECO_RTL_FILES))))
ECO_TB_DIR    := $(if $(wildcard $(ECO_DESIGN)),$(call eco_design,d['bench']['inc'][:1]))

# ---- Sub-make -------------------------------------------------------
# The release's own targets, pointed at the ECO folders. The routed ECO
# database is never remade in the sub-make (-o), so nothing from
# floorplan to routing runs on the ECO folder. The change's settings are
# read over the release's in every step there, since the clock report
# and the final check both set the spare cells in use apart. Recipes
# name $(MAKE) themselves, so that make sees them as recursive.

ECO_OVERRIDES = --no-print-directory -o $(ECO_FLOW_BUILD)/8_eco.odb \
                FLOW_ECO_SETTINGS=$(ECO_SETTINGS) \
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

.PHONY: eco-base-check eco-base-hash eco-synth eco-layout eco-final eco-final-check eco-final-check-test \
        eco-doc eco-doc-scan eco-doc-spares eco-doc-wiring eco-drc-extra eco-steps

# ---- Start database -------------------------------------------------
# The change starts only from a final DEF equal to release 2.0's. The
# hash is taken on every run, but the stamp is rewritten only when its
# text changes, so that the check never rebuilds the release layout and
# the ECO stage runs again only on another start. A dry run cannot see
# that, and always lists the ECO stage.

eco-base-check: $(ECO_BUILD)/base.ok
	@cat $<

eco-base-hash:

$(ECO_BUILD)/base.ok: eco-base-hash $(ECO_BASE_HASH)
	@mkdir -p $(ECO_BUILD)
	@test -f $(ECO_BASE)/final.def || { rm -f $@; echo "eco: no $(ECO_BASE)/final.def"; exit 1; }
	@expected=$$(cut -d' ' -f1 $(ECO_BASE_HASH)); actual=$$(sha256sum $(ECO_BASE)/final.def | cut -d' ' -f1); \
	if [ -z "$$expected" ] || [ "$$expected" != "$$actual" ]; then \
	    rm -f $@; echo "eco: $(ECO_BASE)/final.def is $$actual, release 2.0 is $$expected"; exit 1; fi; \
	echo "eco: $(ECO_BASE)/final.def equals release 2.0's ($$actual)" | cmp -s - $@ \
	    || echo "eco: $(ECO_BASE)/final.def equals release 2.0's ($$actual)" > $@

# ---- Layout, synthesis and final views --------------------------------
# These file rules stand back in the sub-make, where the Makefile and
# flow.mk name the same files.

ifneq ($(FLOW_BUILD),$(ECO_FLOW_BUILD))

$(ECO_FLOW_BUILD)/8_eco.odb: $(ECO_BUILD)/base.ok flow/eco2.tcl flow/eco_route.tcl $(ECO_SETTINGS) \
                             flow/corners.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS)
	@mkdir -p $(ECO_FLOW_BUILD)/logs
	@start=$$(date +%s); \
	FLOW_BUILD=$(ECO_FLOW_BUILD) ECO_BASE=$(ECO_BASE) FLOW_ECO_SETTINGS=$(ECO_SETTINGS) $(PNR) flow/eco2.tcl \
	    > $(ECO_FLOW_BUILD)/logs/8_eco.log 2>&1 || { tail -40 $(ECO_FLOW_BUILD)/logs/8_eco.log; exit 1; }; \
	echo "8_eco $$(( $$(date +%s) - start )) s" | tee -a $(ECO_FLOW_BUILD)/logs/times.txt
	@cat $(ECO_FLOW_BUILD)/reports/8_eco.rpt

$(ECO_FLOW_BUILD)/8_eco.spef: $(ECO_FLOW_BUILD)/8_eco.odb flow/extract.tcl $(FLOW_COMMON)
	@FLOW_BUILD=$(ECO_FLOW_BUILD) FLOW_STAGE=8_eco $(OPENROAD) flow/extract.tcl \
	    > $(ECO_FLOW_BUILD)/logs/8_eco_extract.log 2>&1 \
	    || { tail -20 $(ECO_FLOW_BUILD)/logs/8_eco_extract.log; exit 1; }

# The old final.def is removed first. With the database marked old
# (-o), the sub-make would otherwise keep it after a new ECO run.
$(ECO_FLOW_BUILD)/final.def: $(ECO_FLOW_BUILD)/8_eco.odb $(ECO_FLOW_BUILD)/8_eco.spef \
                             flow/final.tcl $(FLOW_LATE)
	@rm -f $@
	$(MAKE) $(ECO_OVERRIDES) $@

$(ECO_FLOW_BUILD)/final.odb: $(ECO_FLOW_BUILD)/final.def ;

$(ECO_SYNTH_DIR)/kws_chip.v: $(ECO_BUILD)/rtl.stamp $(ECO_DESIGN) $(SYNTH_SDC) tools/synth.tcl
	$(MAKE) $(ECO_OVERRIDES) $@ RTL_FILES="$(ECO_RTL_FILES)"

endif

eco-layout: $(ECO_FLOW_BUILD)/8_eco.odb

eco-synth: $(ECO_SYNTH_DIR)/kws_chip.v

eco-final: $(ECO_FLOW_BUILD)/final.def
	$(MAKE) $(ECO_OVERRIDES) flow-final

# The final check holds the cells of spare_cells_used to their place and
# master alone, and the rest of the spare set as release 2.0 left it.
eco-final-check: $(ECO_FLOW_BUILD)/final.def
	$(MAKE) $(ECO_OVERRIDES) flow-final-check

# It must fail on the ECO layout with a spare cell moved, and with a
# spare cell wired that the change does not list.
ECO_REWIRED_CASE = tests/cases/spare_cell_rewired.tcl
ECO_REWIRED_LOG  = $(ECO_FLOW_BUILD)/logs/check_floorplan_final_rewired.log

eco-final-check-test: $(ECO_FLOW_BUILD)/final.def
	$(MAKE) $(ECO_OVERRIDES) flow-final-check-test
	@if FLOW_ECO_SETTINGS=$(ECO_SETTINGS) FLOW_BUILD=$(ECO_FLOW_BUILD) FLOW_STAGE=final FLOW_CHECK_ONLY=spare_cells \
	        FLOW_CHECK_EDIT=$(ECO_REWIRED_CASE) $(PNR) flow/check_floorplan.tcl > $(ECO_REWIRED_LOG) 2>&1; then \
	    echo "final floorplan check passed a spare cell wired outside the change"; exit 1; fi
	@grep -A3 "^FAIL  spare_cells " $(ECO_REWIRED_LOG) | grep -q spare_g12_o21ai_0 \
	    || { tail -10 $(ECO_REWIRED_LOG); echo "final floorplan check missed the rewired spare_g12_o21ai_0"; exit 1; }
	@grep -A3 "^FAIL  spare_cells " $(ECO_REWIRED_LOG)

# ---- Report ---------------------------------------------------------
# flow/eco.mk on the two final DEFs. No cell may be added, removed or
# resized. The frozen table of the sign-off configuration has no except
# list, since the change moves no cell and the sign-off command fails on
# an except name that matches no change, so eco-frozen has nothing to
# write here.

ECO_START_DEF  = $(ECO_BASE)/final.def
ECO_FINAL_DEF  = $(ECO_FLOW_BUILD)/final.def
ECO_RECORD     = $(ECO_FLOW_BUILD)/eco_cells.txt
ECO_REPORT_DIR = $(ECO_FLOW_BUILD)/reports
ECO_BOUNDS     = --max-added 0 --max-removed 0 --max-resized 0 --max-rerouted $(ECO2_MAX_REROUTED)

eco-report eco-report-test: $(ECO_FLOW_BUILD)/final.def

# ---- Steps on the final layout ----------------------------------------

ECO_LAYOUT_STEPS = flow-clock flow-hold flow-clock-test flow-hold-test gds check-tm2 antenna-strict \
                   power ir ir-test power-use power-use-test fill-timing fill-timing-test \
                   views views-test gatesim
ECO_LAYOUT_PLAIN = $(filter-out power-use-test gatesim,$(ECO_LAYOUT_STEPS))

.PHONY: $(addprefix eco-,$(ECO_LAYOUT_STEPS))

$(addprefix eco-,$(ECO_LAYOUT_PLAIN)): eco-%: $(ECO_FLOW_BUILD)/final.def
	$(MAKE) $(ECO_OVERRIDES) $*

eco-gatesim: $(ECO_FLOW_BUILD)/final.def eco-rtl
	$(MAKE) $(ECO_OVERRIDES) gatesim

# The ECO folder holds no placed netlist, so the negative run takes the
# placed netlist of the release layout as its wrong activity.
eco-power-use-test: $(ECO_FLOW_BUILD)/final.def
	$(MAKE) $(ECO_OVERRIDES) power-use-test POWER_USE_WRONG_NETLIST=$(ECO_BASE)/5_place.v

# ---- Checks without the layout --------------------------------------

ECO_CHECK_STEPS = check-tm2-test antenna-strict-test

.PHONY: $(addprefix eco-,$(ECO_CHECK_STEPS))

$(addprefix eco-,$(ECO_CHECK_STEPS)): eco-%:
	$(MAKE) $(ECO_OVERRIDES) $*

# ---- Steps on the patched RTL and bench -------------------------------

# eco-unit is flow/eco2_sources.mk's.
ECO_SOURCE_STEPS = unit-test reset-check

.PHONY: $(addprefix eco-,$(ECO_SOURCE_STEPS)) eco-gate-idle eco-gate-idle-test

$(addprefix eco-,$(ECO_SOURCE_STEPS)): eco-%: eco-rtl
	$(MAKE) $(ECO_OVERRIDES) $* RTL_FILES="$(ECO_RTL_FILES)"

# The gating bench maps rtl/ in the release file list onto GATING_RTL,
# for its mutant copies as well, so it is given the release names.
eco-gate-idle eco-gate-idle-test: eco-%: eco-rtl
	$(MAKE) $(ECO_OVERRIDES) $* RTL_FILES="$(patsubst $(ECO_RTL_DIR)/%,rtl/%,$(ECO_RTL_FILES))"

# ---- Power against release 2.0 --------------------------------------
# Figures of the release 2.0 layout (commit da76aea) by the same
# scripts, from the run record Release 2.0, section 3. The change adds
# two clock enables to the spare branch, so each ECO figure must stay
# within 2% of its baseline either way.

ECO_POWER_BASE_IDLE    ?= 2.752
ECO_POWER_BASE_AVERAGE ?= 2.779
ECO_POWER_BASE_DENSE   ?= 27.34
ECO_POWER_BASE_BIST    ?= 65.41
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

# ---- Documents ------------------------------------------------------

eco-doc: eco-doc-scan eco-doc-spares eco-doc-wiring

# Chain list of release 2.1 for test, from the chain file and the
# patched TAP (committed)
eco-doc-scan: $(ECO_FLOW_BUILD)/8_eco.odb $(ECO_BUILD)/rtl.stamp $(ECO_SETTINGS) flow/scan_report.py
	$(PYTHON) flow/scan_report.py --chains $(ECO_FLOW_BUILD)/scan_chains.txt --tap $(ECO_RTL_DIR)/jtag_tap.sv --used-from $(ECO_SETTINGS) \
	    --title "Scan chains for test, release 2.1" --output doc/scan_chains_eco2.rst

# Spare and revision cells of release 2.1, the cells in use marked from
# the change's settings (committed)
eco-doc-spares: $(ECO_FLOW_BUILD)/final.def $(ECO_SETTINGS) flow/spare_report.py
	$(PYTHON) flow/spare_report.py --def $(ECO_FLOW_BUILD)/final.def --release 2.1 --used-from $(ECO_SETTINGS) \
	    --output doc/spare_cells_eco2.rst

# Map of the change's cells and wires for the run record (committed)
eco-doc-wiring: $(ECO_FLOW_BUILD)/final.def flow/eco_wiring.py
	$(PYTHON) flow/eco_wiring.py --def $(ECO_FLOW_BUILD)/final.def --record $(ECO_FLOW_BUILD)/eco_cells.txt \
	    --output doc/figures/eco2_wiring.png

# The kit's extra DRC rules on the ECO's GDS, a run of its own
eco-drc-extra: $(ECO_FLOW_BUILD)/final.def
	$(MAKE) --no-print-directory drc-extra CONFIG=$(ECO_CONFIG) FLOW_BUILD=$(ECO_FLOW_BUILD) \
	    DRC_EXTRA_DIR=$(ECO_BUILD)/drc_extra -o $(ECO_FLOW_BUILD)/final.def -o $(ECO_FLOW_BUILD)/8_eco.odb

# ---- All steps ------------------------------------------------------
# The base check comes first. eco-final runs flow-clock and flow-hold
# with the final views. Every step runs even after a failure, and the
# target fails if any of them failed. The sign-off command itself is
# not part of this list.

ECO_STEPS := eco-base-check eco-rtl eco-test-model eco-synth eco-layout eco-final eco-final-check eco-final-check-test \
             eco-report eco-report-test eco-flow-clock-test eco-flow-hold-test \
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
