# ------------------------------------------------------------------
# checks.mk    Equivalence and simulation targets
# ------------------------------------------------------------------

# ---- Equivalence ----------------------------------------------------
# The last netlist of the flow against the RTL, scan held off.

EQUIV_NETLIST ?= $(FLOW_BUILD)/5_place.v
EQUIV_DIR     ?= $(BUILD)/equiv

equiv: $(EQUIV_NETLIST)
	$(PYTHON) tools/equiv.py $(EQUIV_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR) $(THREADS) $(RTL_FILES) \
	    > $(BUILD)/equiv.log 2>&1 || { tail -20 $(BUILD)/equiv.log; exit 1; }
	tail -1 $(BUILD)/equiv.log
