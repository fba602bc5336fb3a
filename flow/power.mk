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

# ---- Clocks ---------------------------------------------------------
# The workloads run at the die's grade, CLK_PERIOD. The judgements
# against earlier releases take the figures at 10 ns, which a die of the
# 100 MHz grade keeps in the same folders.

POWER_BASE_PERIOD := 10.0
ifeq ($(filter 10 10.0 10.00,$(CLK_PERIOD)),)
POWER_100_BUILD     ?= $(BUILD)/power_100
POWER_USE_100_BUILD ?= $(BUILD)/power_use_100
else
POWER_100_BUILD     ?= $(POWER_BUILD)
POWER_USE_100_BUILD ?= $(POWER_USE_BUILD)
endif

# $(1) clk period in ns, $(2) work folder
power_run = $(PYTHON) flow/ir_report.py --def $(POWER_DEF) --netlist $(POWER_NETLIST) \
            $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --work $(2) --clk-period $(1) --threads $(THREADS) \
            --simulator "$(POWER_SIM)"
POWER_RUN = $(call power_run,$(CLK_PERIOD),$(POWER_BUILD))

.PHONY: power power-100 ir ir-test

# Simulates the three workloads on the netlist and solves both rails
# for each, without judging the drop.
power:
	$(POWER_RUN) --report-only

power-100:
	$(call power_run,$(POWER_BASE_PERIOD),$(POWER_100_BUILD)) --report-only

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

# $(1) clk period in ns
power_use_run = $(PYTHON) flow/power_use.py --netlist $(POWER_USE_NETLIST) --spef $(POWER_USE_SPEF) \
                --def $(POWER_USE_DEF) --clk-period $(1) --threads $(THREADS) --simulator "$(POWER_SIM)" \
                --openroad "$(OPENROAD)" $(if $(FLOW_ECO_SETTINGS),--used-from $(FLOW_ECO_SETTINGS))
POWER_USE_RUN = $(call power_use_run,$(CLK_PERIOD))

.PHONY: power-use power-use-100 power-use-test

# Idle power, the energy of one frame of every stream in the events and
# dense scenarios, and the average at 100 frames a second
power-use:
	$(POWER_USE_RUN) --work $(POWER_USE_BUILD)

power-use-100:
	$(call power_use_run,$(POWER_BASE_PERIOD)) --work $(POWER_USE_100_BUILD)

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

POWER_TARGETS_RUN = $(PYTHON) flow/power_targets.py --use $(POWER_USE_100_BUILD)/power_use.json \
                    --ir $(POWER_100_BUILD)/ir_report.json --clk-period $(POWER_BASE_PERIOD) \
                    --base-average $(POWER_BASE_AVERAGE) $(POWER_TARGETS_BOUNDS)

.PHONY: power-targets power-targets-test

# Idle at most half of the baseline's, dense traffic and memory test not
# above it by more than 2%
power-targets:
	@test -f $(POWER_USE_100_BUILD)/power_use.json || $(MAKE) --no-print-directory power-use-100
	@test -f $(POWER_100_BUILD)/ir_report.json || $(MAKE) --no-print-directory power-100
	$(POWER_TARGETS_RUN) --base-idle $(POWER_BASE_IDLE) --base-dense $(POWER_BASE_DENSE) \
	    --base-bist $(POWER_BASE_BIST) --report $(POWER_USE_100_BUILD)/power_targets.txt

# The judgement must fail against a baseline a twentieth of the size,
# on idle, dense traffic and memory test alike.
power-targets-test:
	@test -f $(POWER_USE_100_BUILD)/power_use.json || $(MAKE) --no-print-directory power-use-100
	@test -f $(POWER_100_BUILD)/ir_report.json || $(MAKE) --no-print-directory power-100
	@if $(POWER_TARGETS_RUN) --base-idle $$(awk "BEGIN { print $(POWER_BASE_IDLE) / 20 }") \
	        --base-dense $$(awk "BEGIN { print $(POWER_BASE_DENSE) / 20 }") --base-bist $$(awk "BEGIN { print $(POWER_BASE_BIST) / 20 }") \
	        > $(POWER_USE_100_BUILD)/power_targets_fault.log 2>&1; then \
	    cat $(POWER_USE_100_BUILD)/power_targets_fault.log; echo "power-targets passed against a twentieth of the baseline"; exit 1; \
	fi
	@for name in idle "dense traffic" "memory test"; do \
	    grep -q "^FAIL  $$name " $(POWER_USE_100_BUILD)/power_targets_fault.log \
	        || { cat $(POWER_USE_100_BUILD)/power_targets_fault.log; echo "power-targets did not fail on $$name"; exit 1; }; \
	done
	@echo "power-targets fails against a twentieth of the baseline:"; grep "^FAIL  " $(POWER_USE_100_BUILD)/power_targets_fault.log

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

POWER_PREVIOUS_RUN = $(PYTHON) flow/power_targets.py --use $(POWER_USE_100_BUILD)/power_use.json \
                     --ir $(POWER_100_BUILD)/ir_report.json --clk-period $(POWER_BASE_PERIOD) \
                     --within $(POWER_PREVIOUS_WITHIN) --base-idle-tree $(POWER_PREVIOUS_IDLE_TREE)

.PHONY: power-previous power-previous-test

power-previous:
	@test -f $(POWER_USE_100_BUILD)/power_use.json || $(MAKE) --no-print-directory power-use-100
	@test -f $(POWER_100_BUILD)/ir_report.json || $(MAKE) --no-print-directory power-100
	$(POWER_PREVIOUS_RUN) --base-idle $(POWER_PREVIOUS_IDLE) --base-average $(POWER_PREVIOUS_AVERAGE) \
	    --base-dense $(POWER_PREVIOUS_DENSE) --base-bist $(POWER_PREVIOUS_BIST) \
	    --report $(POWER_USE_100_BUILD)/power_previous.txt

# The judgement must fail against figures 5% above release 2.1's, and
# against idle and average 10% above them, which the clock tree's move
# does not explain
power-previous-test:
	@test -f $(POWER_USE_100_BUILD)/power_use.json || $(MAKE) --no-print-directory power-use-100
	@test -f $(POWER_100_BUILD)/ir_report.json || $(MAKE) --no-print-directory power-100
	@if $(POWER_PREVIOUS_RUN) --base-idle $$(awk "BEGIN { print $(POWER_PREVIOUS_IDLE) * 1.05 }") \
	        --base-average $$(awk "BEGIN { print $(POWER_PREVIOUS_AVERAGE) * 1.05 }") \
	        --base-dense $$(awk "BEGIN { print $(POWER_PREVIOUS_DENSE) * 1.05 }") \
	        --base-bist $$(awk "BEGIN { print $(POWER_PREVIOUS_BIST) * 1.05 }") \
	        > $(POWER_USE_100_BUILD)/power_previous_fault.log 2>&1; then \
	    cat $(POWER_USE_100_BUILD)/power_previous_fault.log; echo "power-previous passed against figures 5% higher"; exit 1; \
	fi
	@grep "^FAIL  " $(POWER_USE_100_BUILD)/power_previous_fault.log
	@if $(POWER_PREVIOUS_RUN) --base-idle $$(awk "BEGIN { print $(POWER_PREVIOUS_IDLE) * 1.10 }") \
	        --base-average $$(awk "BEGIN { print $(POWER_PREVIOUS_AVERAGE) * 1.10 }") \
	        --base-dense $(POWER_PREVIOUS_DENSE) --base-bist $(POWER_PREVIOUS_BIST) \
	        > $(POWER_USE_100_BUILD)/power_previous_tree_fault.log 2>&1; then \
	    cat $(POWER_USE_100_BUILD)/power_previous_tree_fault.log; \
	    echo "power-previous took a 10% idle move for the clock tree's"; exit 1; \
	fi
	@grep -q "^FAIL idle .*also without the idle clock tree's move" $(POWER_USE_100_BUILD)/power_previous_tree_fault.log \
	    || { cat $(POWER_USE_100_BUILD)/power_previous_tree_fault.log; echo "power-previous missed the idle move outside the clock tree"; exit 1; }
	@grep "^FAIL  idle " $(POWER_USE_100_BUILD)/power_previous_tree_fault.log

# ---- Power of the 110 MHz grade -------------------------------------
# Figures of release 3.0, the L-shaped die (commit 1bbed18, clean run
# signoff-11), by the same scripts at 10 ns. At 10 ns the grade's layout
# is held to them as release 3.0 is held to release 2.1 above. At its
# own period each figure must lie between P + 0.1001 (P - L) - 1% of P
# and 1.1001 P + 1% of P, where P is the same layout's figure at 10 ns
# and L the leakage within it. 1.1001 is 10 / 9.09.

POWER_GRADE_IDLE      ?= 2.661573
POWER_GRADE_AVERAGE   ?= 2.688354
POWER_GRADE_DENSE     ?= 27.1617
POWER_GRADE_BIST      ?= 65.1276
POWER_GRADE_IDLE_TREE ?= 1.776120
POWER_GRADE_WITHIN    ?= 0.02
POWER_GRADE_SCALE     ?= 1.1001
POWER_GRADE_MARGIN    ?= 0.01

POWER_GRADE_RUN = $(PYTHON) flow/power_targets.py --name power-grade \
                  --title "Power of the grade at $(CLK_PERIOD) ns, against release 3.0 at 10 ns" \
                  --use $(POWER_USE_100_BUILD)/power_use.json --ir $(POWER_100_BUILD)/ir_report.json \
                  --clk-period $(POWER_BASE_PERIOD) --within $(POWER_GRADE_WITHIN) \
                  --base-idle-tree $(POWER_GRADE_IDLE_TREE) \
                  --grade-use $(POWER_USE_BUILD)/power_use.json --grade-ir $(POWER_BUILD)/ir_report.json \
                  --grade-period $(CLK_PERIOD) --grade-margin $(POWER_GRADE_MARGIN)
POWER_GRADE_BASE = --base-idle $(POWER_GRADE_IDLE) --base-average $(POWER_GRADE_AVERAGE) \
                   --base-dense $(POWER_GRADE_DENSE) --base-bist $(POWER_GRADE_BIST)

.PHONY: power-grade power-grade-test power-grade-inputs

# A die of the 100 MHz grade alone has nothing to judge here, so the
# rule fails on it rather than compare its 10 ns runs with themselves.
power-grade-inputs:
	@test -z "$(filter 10 10.0 10.00,$(CLK_PERIOD))" \
	    || { echo "power-grade: $(DIE) has no grade other than 10 ns"; exit 1; }
	@test -f $(POWER_USE_100_BUILD)/power_use.json || $(MAKE) --no-print-directory power-use-100
	@test -f $(POWER_100_BUILD)/ir_report.json || $(MAKE) --no-print-directory power-100
	@test -f $(POWER_USE_BUILD)/power_use.json || $(MAKE) --no-print-directory power-use
	@test -f $(POWER_BUILD)/ir_report.json || $(MAKE) --no-print-directory power

power-grade: power-grade-inputs
	$(POWER_GRADE_RUN) $(POWER_GRADE_BASE) --grade-scale $(POWER_GRADE_SCALE) \
	    --report $(POWER_USE_BUILD)/power_grade.txt

# The rule must fail against release 3.0's figures 20% lower at 10 ns,
# beyond what the idle clock tree's move can explain on any layout,
# and on a scale of 1.0, which every figure exceeds at the grade's
# period. It must fail on the 10 ns runs given as the grade's, for their
# period and below the lower bound, and without the grade's workload
# power.
POWER_GRADE_FAULTS = $(POWER_USE_BUILD)/power_grade_fault
POWER_GRADE_NAMES  = idle "average at use rate" "dense traffic" "memory test"

power-grade-test: power-grade-inputs
	@mkdir -p $(POWER_GRADE_FAULTS)
	@if $(POWER_GRADE_RUN) --grade-scale $(POWER_GRADE_SCALE) \
	        --base-idle $$(awk "BEGIN { print $(POWER_GRADE_IDLE) * 0.80 }") \
	        --base-average $$(awk "BEGIN { print $(POWER_GRADE_AVERAGE) * 0.80 }") \
	        --base-dense $$(awk "BEGIN { print $(POWER_GRADE_DENSE) * 0.80 }") \
	        --base-bist $$(awk "BEGIN { print $(POWER_GRADE_BIST) * 0.80 }") \
	        > $(POWER_GRADE_FAULTS)/release.log 2>&1; then \
	    cat $(POWER_GRADE_FAULTS)/release.log; echo "power-grade passed against release 3.0's figures 20% lower"; exit 1; \
	fi
	@for name in $(POWER_GRADE_NAMES); do \
	    grep -q "^FAIL  $$name  " $(POWER_GRADE_FAULTS)/release.log \
	        || { cat $(POWER_GRADE_FAULTS)/release.log; echo "power-grade did not fail on $$name at 10 ns"; exit 1; }; \
	done
	@echo "power-grade fails against release 3.0's figures 20% lower:"; grep "^FAIL  " $(POWER_GRADE_FAULTS)/release.log
	@if $(POWER_GRADE_RUN) $(POWER_GRADE_BASE) --grade-scale 1.0 > $(POWER_GRADE_FAULTS)/scale.log 2>&1; then \
	    cat $(POWER_GRADE_FAULTS)/scale.log; echo "power-grade passed on a scale of 1.0"; exit 1; \
	fi
	@for name in $(POWER_GRADE_NAMES); do \
	    grep -q "^FAIL  $$name at [0-9]* MHz .* 1\.[0-9]*  0.9900 to 1.0100$$" $(POWER_GRADE_FAULTS)/scale.log \
	        || { cat $(POWER_GRADE_FAULTS)/scale.log; echo "power-grade did not fail on $$name above 1.01"; exit 1; }; \
	done
	@echo "power-grade fails on a scale of 1.0:"; grep "^FAIL  " $(POWER_GRADE_FAULTS)/scale.log
	@if $(POWER_GRADE_RUN) $(POWER_GRADE_BASE) --grade-scale $(POWER_GRADE_SCALE) \
	        --grade-use $(POWER_USE_100_BUILD)/power_use.json --grade-ir $(POWER_100_BUILD)/ir_report.json \
	        > $(POWER_GRADE_FAULTS)/period.log 2>&1; then \
	    cat $(POWER_GRADE_FAULTS)/period.log; echo "power-grade passed on the 10 ns runs given as the grade's"; exit 1; \
	fi
	@test $$(grep -c "^FAIL .* was run at clk [0-9.]* ns, not [0-9.]* ns" $(POWER_GRADE_FAULTS)/period.log) -eq 2 \
	    || { cat $(POWER_GRADE_FAULTS)/period.log; echo "power-grade did not fail on the period of both runs"; exit 1; }
	@for name in $(POWER_GRADE_NAMES); do \
	    grep -q "^FAIL  $$name at [0-9]* MHz .* 1\.0000  1\.0[0-9]* to 1\.1101$$" $(POWER_GRADE_FAULTS)/period.log \
	        || { cat $(POWER_GRADE_FAULTS)/period.log; echo "power-grade did not fail on $$name below the bound"; exit 1; }; \
	done
	@echo "power-grade fails on the 10 ns runs given as the grade's:"; grep "^FAIL" $(POWER_GRADE_FAULTS)/period.log
	@if $(POWER_GRADE_RUN) $(POWER_GRADE_BASE) --grade-scale $(POWER_GRADE_SCALE) \
	        --grade-ir $(POWER_GRADE_FAULTS)/missing.json > $(POWER_GRADE_FAULTS)/missing.log 2>&1; then \
	    cat $(POWER_GRADE_FAULTS)/missing.log; echo "power-grade passed without the grade's workload power"; exit 1; \
	fi
	@grep -q "^FAIL .*$(POWER_GRADE_FAULTS)/missing.json not found" $(POWER_GRADE_FAULTS)/missing.log \
	    && grep -q "^FAIL  memory test at [0-9]* MHz *no figure" $(POWER_GRADE_FAULTS)/missing.log \
	    || { cat $(POWER_GRADE_FAULTS)/missing.log; echo "power-grade did not fail on the missing input"; exit 1; }
	@echo "power-grade fails without the grade's workload power:"; grep "^FAIL" $(POWER_GRADE_FAULTS)/missing.log
