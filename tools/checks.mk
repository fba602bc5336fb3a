# ------------------------------------------------------------------
# checks.mk    Equivalence and simulation targets
# ------------------------------------------------------------------

# ---- Equivalence ----------------------------------------------------
# The last netlist of the flow against the RTL, scan held off.

EQUIV_NETLIST ?= $(FLOW_BUILD)/5_place.v
EQUIV_DIR     ?= $(BUILD)/equiv

equiv: $(FLOW_BUILD)/5_place.odb
	$(PYTHON) tools/equiv.py $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR) $(THREADS) $(RTL_FILES) \
	    > $(BUILD)/equiv.log 2>&1 || { tail -20 $(BUILD)/equiv.log; exit 1; }
	tail -1 $(BUILD)/equiv.log

# The check must fail on a netlist with one gate inverted
equiv-test: $(FLOW_BUILD)/5_place.odb
	$(PYTHON) tests/cases/netlist_fault.py $(EQUIV_NETLIST) $(BUILD)/equiv_fault.v
	@if $(PYTHON) tools/equiv.py $(BUILD)/equiv_fault.v $(SYNTH_DIR)/stages $(BUILD)/equiv_fault $(THREADS) $(RTL_FILES) \
	        > $(BUILD)/equiv_fault.log 2>&1; then \
	    echo "equivalence check passed a faulty netlist"; exit 1; \
	fi
	@grep -h "Verdict" $(BUILD)/equiv_fault/eqcheck.log | cut -c1-120
