# ------------------------------------------------------------------
# power.mk    Workload power and static IR drop
# ------------------------------------------------------------------

FLOW_BUILD    ?= $(BUILD)/flow
POWER_BUILD   ?= $(BUILD)/power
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

# ---- Power at the use rate ----------------------------------------

POWER_USE_NETLIST ?= $(FLOW_BUILD)/final.v
POWER_USE_SPEF    ?= $(FLOW_BUILD)/final.spef
POWER_USE_DEF     ?= $(FLOW_BUILD)/final.def
POWER_USE_BUILD   ?= $(BUILD)/power_use

# Bad input of the negative test: the activity of the placed netlist of
# the same layout, without its clock tree and repair cells
POWER_USE_WRONG_NETLIST ?= $(dir $(POWER_USE_NETLIST))5_place.v

POWER_USE_RUN = $(PYTHON) flow/power_use.py --netlist $(POWER_USE_NETLIST) --spef $(POWER_USE_SPEF) \
                --def $(POWER_USE_DEF) --threads $(THREADS) --simulator "$(POWER_SIM)" --openroad "$(OPENROAD)" \
                $(if $(FLOW_ECO_SETTINGS),--used-from $(FLOW_ECO_SETTINGS))

.PHONY: power-use power-use-test

# Idle power, the energy of one frame of every stream in the events and
# dense scenarios, and the average at 100 frames a second
power-use:
	$(POWER_USE_RUN) --work $(POWER_USE_BUILD)

# The measurement must fail on a VCD of another netlist, on per-instance
# power that does not belong to the total, and on an instance left out
# of every group.
power-use-test:
	@test -f $(POWER_USE_BUILD)/power_use.json || $(MAKE) --no-print-directory power-use
	@if $(POWER_USE_RUN) --work $(POWER_USE_BUILD)/fault_netlist --workloads idle \
	        --netlist $(POWER_USE_WRONG_NETLIST) > $(POWER_USE_BUILD)/fault_netlist.log 2>&1; then \
	    cat $(POWER_USE_BUILD)/fault_netlist.log; echo "power-use passed on the activity of $(POWER_USE_WRONG_NETLIST)"; exit 1; \
	fi; \
	grep "^FAIL idle: VCD annotated" $(POWER_USE_BUILD)/fault_netlist.log \
	    || { cat $(POWER_USE_BUILD)/fault_netlist.log; echo "power-use failed, but not on the annotation"; exit 1; }
	@if $(POWER_USE_RUN) --work $(POWER_USE_BUILD) --workloads idle --reuse --instances-from dense \
	        --report-name fault_instances > $(POWER_USE_BUILD)/fault_instances.log 2>&1; then \
	    cat $(POWER_USE_BUILD)/fault_instances.log; echo "power-use passed on the instances of dense"; exit 1; \
	fi; \
	grep "^FAIL idle: groups sum to" $(POWER_USE_BUILD)/fault_instances.log \
	    || { cat $(POWER_USE_BUILD)/fault_instances.log; echo "power-use failed, but not on the sum"; exit 1; }
	@if $(POWER_USE_RUN) --work $(POWER_USE_BUILD) --workloads idle --reuse --drop-group macros \
	        --report-name fault_groups > $(POWER_USE_BUILD)/fault_groups.log 2>&1; then \
	    cat $(POWER_USE_BUILD)/fault_groups.log; echo "power-use passed with the macros in no group"; exit 1; \
	fi; \
	grep "^FAIL idle: .* instances in no group" $(POWER_USE_BUILD)/fault_groups.log \
	    || { cat $(POWER_USE_BUILD)/fault_groups.log; echo "power-use failed, but not on the grouping"; exit 1; }
	@echo "power-use fails on each bad input"

# ---- Power against release 1.0 --------------------------------------
# Figures of the release 1.0 layout (commit 21a93b5), measured by the
# same scripts: idle and average from the run record Power at the use
# rate, release 1.0, dense traffic and memory test from make power on
# that layout (run record Power of release 1.1, section 2).

POWER_BASE_IDLE    ?= 32.6923
POWER_BASE_AVERAGE ?= 32.7055
POWER_BASE_DENSE   ?= 48.0241
POWER_BASE_BIST    ?= 72.6068

# Bounds other than the defaults of flow/power_targets.py, if any
POWER_TARGETS_BOUNDS ?=

POWER_TARGETS_RUN = $(PYTHON) flow/power_targets.py --use $(POWER_USE_BUILD)/power_use.json \
                    --ir $(POWER_BUILD)/ir_report.json --base-average $(POWER_BASE_AVERAGE) \
                    $(POWER_TARGETS_BOUNDS)

.PHONY: power-targets power-targets-test

# Idle at most half of the baseline's, dense traffic and memory test not
# above it by more than 2%
power-targets:
	@test -f $(POWER_USE_BUILD)/power_use.json || $(MAKE) --no-print-directory power-use
	@test -f $(POWER_BUILD)/ir_report.json || $(MAKE) --no-print-directory power
	$(POWER_TARGETS_RUN) --base-idle $(POWER_BASE_IDLE) --base-dense $(POWER_BASE_DENSE) \
	    --base-bist $(POWER_BASE_BIST) --report $(POWER_USE_BUILD)/power_targets.txt

# The judgement must fail against a baseline a twentieth of the size,
# on idle, dense traffic and memory test alike.
power-targets-test:
	@test -f $(POWER_USE_BUILD)/power_use.json || $(MAKE) --no-print-directory power-use
	@test -f $(POWER_BUILD)/ir_report.json || $(MAKE) --no-print-directory power
	@if $(POWER_TARGETS_RUN) --base-idle $$(awk "BEGIN { print $(POWER_BASE_IDLE) / 20 }") \
	        --base-dense $$(awk "BEGIN { print $(POWER_BASE_DENSE) / 20 }") --base-bist $$(awk "BEGIN { print $(POWER_BASE_BIST) / 20 }") \
	        > $(POWER_USE_BUILD)/power_targets_fault.log 2>&1; then \
	    cat $(POWER_USE_BUILD)/power_targets_fault.log; echo "power-targets passed against a twentieth of the baseline"; exit 1; \
	fi
	@for name in idle "dense traffic" "memory test"; do \
	    grep -q "^FAIL  $$name " $(POWER_USE_BUILD)/power_targets_fault.log \
	        || { cat $(POWER_USE_BUILD)/power_targets_fault.log; echo "power-targets did not fail on $$name"; exit 1; }; \
	done
	@echo "power-targets fails against a twentieth of the baseline:"; grep "^FAIL  " $(POWER_USE_BUILD)/power_targets_fault.log

# ---- Power against release 2.1 --------------------------------------
# Figures of release 2.1, the L-shaped die as it ships (commit 5050596,
# clean run signoff-10), by the same scripts. Both dies of release 3.0
# have its function, so each figure must stay within 2% of it either way.
# Idle and average may move further only by the idle power of the clock
# tree, which each build sizes anew (1.866 mW of release 2.1's idle).

POWER_PREVIOUS_IDLE    ?= 2.752
POWER_PREVIOUS_AVERAGE ?= 2.780
POWER_PREVIOUS_DENSE   ?= 27.532
POWER_PREVIOUS_BIST    ?= 65.410
POWER_PREVIOUS_IDLE_TREE ?= 1.866
POWER_PREVIOUS_WITHIN  ?= 0.02

POWER_PREVIOUS_RUN = $(PYTHON) flow/power_targets.py --use $(POWER_USE_BUILD)/power_use.json \
                     --ir $(POWER_BUILD)/ir_report.json --within $(POWER_PREVIOUS_WITHIN) \
                     --base-idle-tree $(POWER_PREVIOUS_IDLE_TREE)

.PHONY: power-previous power-previous-test

power-previous:
	@test -f $(POWER_USE_BUILD)/power_use.json || $(MAKE) --no-print-directory power-use
	@test -f $(POWER_BUILD)/ir_report.json || $(MAKE) --no-print-directory power
	$(POWER_PREVIOUS_RUN) --base-idle $(POWER_PREVIOUS_IDLE) --base-average $(POWER_PREVIOUS_AVERAGE) \
	    --base-dense $(POWER_PREVIOUS_DENSE) --base-bist $(POWER_PREVIOUS_BIST) \
	    --report $(POWER_USE_BUILD)/power_previous.txt

# The judgement must fail against figures 5% above release 2.1's, and
# against idle and average 10% above them, which the clock tree's move
# does not explain
power-previous-test:
	@test -f $(POWER_USE_BUILD)/power_use.json || $(MAKE) --no-print-directory power-use
	@test -f $(POWER_BUILD)/ir_report.json || $(MAKE) --no-print-directory power
	@if $(POWER_PREVIOUS_RUN) --base-idle $$(awk "BEGIN { print $(POWER_PREVIOUS_IDLE) * 1.05 }") \
	        --base-average $$(awk "BEGIN { print $(POWER_PREVIOUS_AVERAGE) * 1.05 }") \
	        --base-dense $$(awk "BEGIN { print $(POWER_PREVIOUS_DENSE) * 1.05 }") \
	        --base-bist $$(awk "BEGIN { print $(POWER_PREVIOUS_BIST) * 1.05 }") \
	        > $(POWER_USE_BUILD)/power_previous_fault.log 2>&1; then \
	    cat $(POWER_USE_BUILD)/power_previous_fault.log; echo "power-previous passed against figures 5% higher"; exit 1; \
	fi
	@grep "^FAIL  " $(POWER_USE_BUILD)/power_previous_fault.log
	@if $(POWER_PREVIOUS_RUN) --base-idle $$(awk "BEGIN { print $(POWER_PREVIOUS_IDLE) * 1.10 }") \
	        --base-average $$(awk "BEGIN { print $(POWER_PREVIOUS_AVERAGE) * 1.10 }") \
	        --base-dense $(POWER_PREVIOUS_DENSE) --base-bist $(POWER_PREVIOUS_BIST) \
	        > $(POWER_USE_BUILD)/power_previous_tree_fault.log 2>&1; then \
	    cat $(POWER_USE_BUILD)/power_previous_tree_fault.log; \
	    echo "power-previous took a 10% idle move for the clock tree's"; exit 1; \
	fi
	@grep -q "^FAIL idle .*also without the idle clock tree's move" $(POWER_USE_BUILD)/power_previous_tree_fault.log \
	    || { cat $(POWER_USE_BUILD)/power_previous_tree_fault.log; echo "power-previous missed the idle move outside the clock tree"; exit 1; }
	@grep "^FAIL  idle " $(POWER_USE_BUILD)/power_previous_tree_fault.log
