# ------------------------------------------------------------------
# eco1_layout.mk    ECO 1 stage on the routed layout of release 1.1
# ------------------------------------------------------------------

ECO_BUILD      ?= build/eco1
ECO_FLOW_BUILD ?= $(ECO_BUILD)/flow
ECO_SYNTH_DIR  ?= $(ECO_BUILD)/synth
ECO_BASE       ?= build/flow
ECO_SYNTH      := $(ECO_SYNTH_DIR)/kws_chip.v
ECO_BASE_HASH  := eco/base.sha256

ECO_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Bounds of the ECO plan (specification, section 13)
ECO_MAX_ADDED    ?= 700
ECO_MAX_REROUTED ?= 2000

.PHONY: eco-base-check eco-points eco-patch eco-layout eco-report eco-report-test eco-frozen-check eco-map eco-doc-scan eco-drc-extra

# ---- Start database -------------------------------------------------
# The ECO starts from release 1.1 rebuilt by its own scripts, and only
# from a final DEF equal to that release's.

$(ECO_BUILD)/base.ok: $(ECO_BASE)/final.def $(ECO_BASE_HASH)
	@mkdir -p $(ECO_BUILD)
	@expected=$$(cut -d' ' -f1 $(ECO_BASE_HASH)); actual=$$(sha256sum $(ECO_BASE)/final.def | cut -d' ' -f1); \
	if [ "$$expected" != "$$actual" ]; then \
	    echo "eco: $(ECO_BASE)/final.def is $$actual, release 1.1 is $$expected"; exit 1; fi; \
	echo "eco: $(ECO_BASE)/final.def equals release 1.1's ($$actual)" | tee $@

eco-base-check: $(ECO_BUILD)/base.ok

# ---- Logic patch ----------------------------------------------------

$(ECO_BUILD)/points.txt: $(SYNTH_DIR)/kws_chip.v $(ECO_SYNTH) tools/eco_points.py
	$(PYTHON) tools/eco_points.py $(SYNTH_DIR)/kws_chip.v $(ECO_SYNTH) $(ECO_BUILD)/points $(THREADS) $@ \
	    > $(ECO_BUILD)/points.log 2>&1 || { tail -20 $(ECO_BUILD)/points.log; exit 1; }
	@tail -1 $(ECO_BUILD)/points.log

$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/points.txt $(ECO_BUILD)/base.ok $(ECO_SYNTH) flow/eco_patch.py
	$(PYTHON) flow/eco_patch.py --db $(ECO_BASE)/final.v --def $(ECO_BASE)/final.def --new $(ECO_SYNTH) \
	    --points $(ECO_BUILD)/points.txt $(addprefix --lib ,$(ECO_LIBS)) --output $@ --report $(ECO_BUILD)/patch.rpt

eco-points: $(ECO_BUILD)/points.txt
eco-patch: $(ECO_BUILD)/patch.tcl

# ---- Layout ---------------------------------------------------------
# The rule stands back in the sub-make of the ECO's own steps, where
# flow.mk names the same file.

ifneq ($(FLOW_BUILD),$(ECO_FLOW_BUILD))

$(ECO_FLOW_BUILD)/8_eco.odb: $(ECO_BUILD)/patch.tcl $(ECO_BUILD)/base.ok flow/eco1.tcl flow/eco_chains.py \
                       flow/corners.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS)
	@mkdir -p $(ECO_FLOW_BUILD)/logs
	@start=$$(date +%s); \
	FLOW_BUILD=$(ECO_FLOW_BUILD) ECO_BASE=$(ECO_BASE) ECO_PATCH=$(ECO_BUILD)/patch.tcl $(PNR) flow/eco1.tcl \
	    > $(ECO_FLOW_BUILD)/logs/8_eco.log 2>&1 || { tail -40 $(ECO_FLOW_BUILD)/logs/8_eco.log; exit 1; }; \
	echo "8_eco $$(( $$(date +%s) - start )) s" | tee -a $(ECO_FLOW_BUILD)/logs/times.txt
	@grep "^eco" $(ECO_FLOW_BUILD)/logs/8_eco.log

endif

eco-layout: $(ECO_FLOW_BUILD)/8_eco.odb

# ---- Record ---------------------------------------------------------

eco-report: $(ECO_FLOW_BUILD)/final.def flow/eco_report.py
	$(PYTHON) flow/eco_report.py --start $(ECO_BASE)/final.def --final $(ECO_FLOW_BUILD)/final.def \
	    --cells $(ECO_FLOW_BUILD)/eco_cells.txt --output $(ECO_FLOW_BUILD)/reports/eco_report.txt \
	    --max-added $(ECO_MAX_ADDED) --max-rerouted $(ECO_MAX_REROUTED)

# The report must fail once its bounds are below the layout's figures.
eco-report-test: $(ECO_FLOW_BUILD)/final.def flow/eco_report.py
	@if $(PYTHON) flow/eco_report.py --start $(ECO_BASE)/final.def --final $(ECO_FLOW_BUILD)/final.def \
	        --cells $(ECO_FLOW_BUILD)/eco_cells.txt --output $(ECO_FLOW_BUILD)/reports/eco_report_fault.txt \
	        --max-added 10 --max-rerouted 10 > /dev/null; then \
	    echo "eco report passed with bounds of 10"; exit 1; fi
	@grep "^FAIL" $(ECO_FLOW_BUILD)/reports/eco_report_fault.txt

# The except list of the ECO's sign-off configuration is the one that
# the ECO's cell record gives.
eco-frozen-check: $(ECO_FLOW_BUILD)/8_eco.odb flow/eco_frozen.py
	$(PYTHON) flow/eco_frozen.py $(ECO_FLOW_BUILD)/eco_cells.txt $(ECO_CONFIG) --check

# Map of the cells added and removed, for the run record (committed)
eco-map: $(ECO_FLOW_BUILD)/final.def flow/eco_map.py
	$(PYTHON) flow/eco_map.py --start $(ECO_BASE)/final.def --final $(ECO_FLOW_BUILD)/final.def \
	    --output $(ECO_FLOW_BUILD)/eco1_map.svg
	convert $(ECO_FLOW_BUILD)/eco1_map.svg -resize 900x doc/figures/eco1_map.png

# Chain list of release 1.2 for test, from the ECO's chain file and the
# patched TAP (committed)
eco-doc-scan: $(ECO_FLOW_BUILD)/8_eco.odb flow/scan_report.py
	$(PYTHON) flow/scan_report.py --chains $(ECO_FLOW_BUILD)/scan_chains.txt --tap $(ECO_BUILD)/rtl/jtag_tap.sv \
	    --title "Scan chains for test, release 1.2" --output doc/scan_chains_eco1.rst

# The kit's extra DRC rules on the ECO's GDS, a run of its own
eco-drc-extra: $(ECO_FLOW_BUILD)/final.def
	$(MAKE) --no-print-directory drc-extra CONFIG=$(ECO_CONFIG) FLOW_BUILD=$(ECO_FLOW_BUILD) \
	    DRC_EXTRA_DIR=$(ECO_BUILD)/drc_extra -o $(ECO_FLOW_BUILD)/final.def
