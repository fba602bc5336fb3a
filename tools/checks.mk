# ------------------------------------------------------------------
# checks.mk    Equivalence and simulation targets
# ------------------------------------------------------------------

# ---- Equivalence ----------------------------------------------------
# The last netlist of the flow against the RTL, scan held off.

EQUIV_NETLIST ?= $(FLOW_BUILD)/5_place.v
EQUIV_DIR     ?= $(BUILD)/equiv

equiv: $(FLOW_BUILD)/5_place.odb
	EQUIV_DEFINES="$(RTL_DEFINES)" $(PYTHON) tools/equiv.py $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR) $(THREADS) $(RTL_FILES) \
	    > $(BUILD)/equiv.log 2>&1 || { tail -20 $(BUILD)/equiv.log; exit 1; }
	tail -1 $(BUILD)/equiv.log

# The check must fail on a netlist with one gate inverted
equiv-test: $(FLOW_BUILD)/5_place.odb
	$(PYTHON) tests/cases/netlist_fault.py $(EQUIV_NETLIST) $(BUILD)/equiv_fault.v
	@if EQUIV_DEFINES="$(RTL_DEFINES)" $(PYTHON) tools/equiv.py $(BUILD)/equiv_fault.v $(SYNTH_DIR)/stages $(BUILD)/equiv_fault $(THREADS) $(RTL_FILES) \
	        > $(BUILD)/equiv_fault.log 2>&1; then \
	    echo "equivalence check passed a faulty netlist"; exit 1; \
	fi
	@grep -h "Verdict" $(BUILD)/equiv_fault/eqcheck.log | cut -c1-120

# ---- Four-state reset check -----------------------------------------
# No control output or macro control pin is unknown after reset, in the
# four-state simulator; without a reset pulse the same check must fail.

RESET_FILES   = $(BUILD)/reset/files.f
RESET_DESIGN ?= $(DESIGN)
RESET_TB     ?= tb

$(RESET_FILES): $(RESET_DESIGN) tests/reset/reset_check_tb.sv
	@mkdir -p $(dir $@)
	@{ echo "+define+FUNCTIONAL"; for name in $(RTL_DEFINES); do echo "+define+$$name"; done; \
	   echo "$(RESET_TB)/models/sg13g2_cells.v"; \
	   for f in RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
	            RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do \
	       echo "$$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$$f.v"; done; \
	   for f in $(RTL_FILES); do echo $$f; done; echo "tests/reset/reset_check_tb.sv"; } > $@

reset-check: $(RESET_FILES)
	$(SIM_RUN) -f $(RESET_FILES) --top reset_check_tb --seed 1 > $(BUILD)/reset/pass.log 2>&1 \
	    || { tail -5 $(BUILD)/reset/pass.log; exit 1; }
	@grep -h "RESET CHECK" $(BUILD)/reset/pass.log
	@if $(SIM_RUN) -f $(RESET_FILES) --top reset_check_tb --seed 1 +no_reset > $(BUILD)/reset/fail.log 2>&1; then \
	    echo "reset check passed without a reset"; exit 1; fi
	@grep -h "RESET CHECK FAIL" $(BUILD)/reset/fail.log | cut -c1-60
