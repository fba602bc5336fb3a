# ------------------------------------------------------------------
# power.mk    Workload power and static IR drop
# ------------------------------------------------------------------

FLOW_BUILD    ?= build/flow
POWER_BUILD   ?= build/power
POWER_DEF     ?= $(firstword $(wildcard $(FLOW_BUILD)/final.def) $(FLOW_BUILD)/5_place.def)
POWER_NETLIST ?= $(firstword $(wildcard $(FLOW_BUILD)/final.v) $(FLOW_BUILD)/5_place.v)
POWER_SPEF    ?= $(wildcard $(FLOW_BUILD)/final.spef)
POWER_LIMIT   ?= 2.0

# Bad inputs of the negative test: a grid without its TopMetal1 straps,
# and a limit below every measured drop.
POWER_FAULT       ?= TopMetal1
POWER_FAULT_LIMIT ?= 0.2

POWER_RUN = $(PYTHON) flow/ir_report.py --def $(POWER_DEF) --netlist $(POWER_NETLIST) \
            $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --work $(POWER_BUILD) --threads $(THREADS) \
            --simulator "$(POWER_SIM)"

.PHONY: power ir ir-test

# Simulates the three workloads on the netlist and solves both rails
# for each, without judging the drop.
power:
	$(POWER_RUN) --report-only

# The drop of every workload at 1.25 times its current against the
# limit on each rail
ir:
	@test -f $(POWER_BUILD)/ir_report.json || $(MAKE) --no-print-directory power
	$(POWER_RUN) --judge-only --limit $(POWER_LIMIT)

# The check must fail on both bad inputs, each for its own reason.
ir-test:
	@test -f $(POWER_BUILD)/ir_report.json || $(MAKE) --no-print-directory power
	@heaviest=$$(sed -n 's/^heaviest workload: \([a-z]*\).*/\1/p' $(POWER_BUILD)/ir_report.txt); \
	test -n "$$heaviest" || { echo "no heaviest workload in $(POWER_BUILD)/ir_report.txt"; exit 1; }; \
	if $(POWER_RUN) --skip-sim --workloads $$heaviest --strip-layer $(POWER_FAULT) \
	        --out $(POWER_BUILD)/fault --limit $(POWER_LIMIT) > $(POWER_BUILD)/fault.log 2>&1; then \
	    cat $(POWER_BUILD)/fault.log; echo "ir check passed with the $(POWER_FAULT) straps removed"; exit 1; \
	fi; \
	grep -q "^FAIL $$heaviest: no result" $(POWER_BUILD)/fault.log \
	    && grep -q "PSM-0069" $(POWER_BUILD)/fault/$$heaviest/ir_drop.log \
	    || { cat $(POWER_BUILD)/fault.log; echo "ir check failed without finding the open grid"; exit 1; }; \
	echo "ir check fails with the $(POWER_FAULT) straps removed: $$(grep -m1 PSM-0069 $(POWER_BUILD)/fault/$$heaviest/ir_drop.log)"; \
	if $(POWER_RUN) --judge-only --limit $(POWER_FAULT_LIMIT) --report-name fault_limit \
	        > $(POWER_BUILD)/fault_limit.log 2>&1; then \
	    cat $(POWER_BUILD)/fault_limit.log; echo "ir check passed at a limit of $(POWER_FAULT_LIMIT) %"; exit 1; \
	fi; \
	grep -q "^FAIL .* V[DS][DS] .* over $(POWER_FAULT_LIMIT)" $(POWER_BUILD)/fault_limit.log \
	    || { cat $(POWER_BUILD)/fault_limit.log; echo "ir check failed, but not on the drop"; exit 1; }; \
	echo "ir check fails at a limit of $(POWER_FAULT_LIMIT) %:"; grep "^FAIL" $(POWER_BUILD)/fault_limit.log
