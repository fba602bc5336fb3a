# ------------------------------------------------------------------
# eco.mk    Report and frozen list of an ECO on a routed layout
# ------------------------------------------------------------------

# An ECO names its start and final DEFs, the cell record that
# eco_write_record (flow/eco_route.tcl) wrote, and its bounds, such as
# ECO_BOUNDS="--max-added 0 --max-rerouted 200" for a metal-only ECO.
ECO_START_DEF   ?=
ECO_FINAL_DEF   ?=
ECO_RECORD      ?=
ECO_BOUNDS      ?=
ECO_CONFIG      ?=
ECO_FROZEN      ?=
ECO_REPORT_DIR  ?= $(BUILD)/eco

ECO_REPORT_RUN   = $(PYTHON) flow/eco_report.py --start $(ECO_START_DEF) --final $(ECO_FINAL_DEF) \
                   --record $(ECO_RECORD)
ECO_INPUTS_CHECK = test -n "$(ECO_START_DEF)" -a -n "$(ECO_FINAL_DEF)" -a -n "$(ECO_RECORD)" \
                   || { echo "$@: ECO_START_DEF, ECO_FINAL_DEF and ECO_RECORD must be given"; exit 1; }

.PHONY: eco-report eco-report-test eco-frozen eco-frozen-check

eco-report: flow/eco_report.py
	@$(ECO_INPUTS_CHECK)
	@mkdir -p $(ECO_REPORT_DIR)
	$(ECO_REPORT_RUN) --output $(ECO_REPORT_DIR)/eco_report.txt $(ECO_BOUNDS)

# The report must fail once the bounds of cells added and nets rerouted
# stand one below its own figures. A figure of 0 can't be undercut, so
# the cells bound is then left out, and no net rerouted fails the test.
eco-report-test: flow/eco_report.py
	@$(ECO_INPUTS_CHECK)
	@mkdir -p $(ECO_REPORT_DIR)
	@$(ECO_REPORT_RUN) --output $(ECO_REPORT_DIR)/eco_report_figures.txt > /dev/null || true
	@added=$$(awk '/^cells added /{ print $$3 }' $(ECO_REPORT_DIR)/eco_report_figures.txt); \
	rerouted=$$(awk '/^nets rerouted /{ print $$3 }' $(ECO_REPORT_DIR)/eco_report_figures.txt); \
	test -n "$$added" -a -n "$$rerouted" || { echo "eco-report-test: no figures in the report"; exit 1; }; \
	test $$rerouted -gt 0 || { echo "eco-report-test: no net rerouted, so no bound lies below the figure"; exit 1; }; \
	bounds="--max-rerouted $$((rerouted - 1))"; \
	if [ $$added -gt 0 ]; then bounds="$$bounds --max-added $$((added - 1))"; fi; \
	if $(ECO_REPORT_RUN) --output $(ECO_REPORT_DIR)/eco_report_fault.txt $$bounds > /dev/null; then \
	    echo "eco-report-test: the report passed with $$bounds"; exit 1; fi; \
	grep -q "^FAIL  $$rerouted nets rerouted, bound $$((rerouted - 1))$$" $(ECO_REPORT_DIR)/eco_report_fault.txt \
	    || { echo "eco-report-test: the rerouted bound did not fail"; exit 1; }; \
	test $$added -eq 0 || grep -q "^FAIL  $$added cells added, bound $$((added - 1))$$" $(ECO_REPORT_DIR)/eco_report_fault.txt \
	    || { echo "eco-report-test: the added bound did not fail"; exit 1; }; \
	grep "^FAIL" $(ECO_REPORT_DIR)/eco_report_fault.txt

# The except list of the ECO's sign-off configuration is the one that
# its cell record gives. ECO_FROZEN holds the entries, such as
# ECO_FROZEN="--entry removed '*' --entry rewired 'sg13g2_sdf*'".
eco-frozen eco-frozen-check: eco-%: flow/eco_frozen.py
	@test -n "$(ECO_RECORD)" -a -n "$(ECO_CONFIG)" -a -n "$(ECO_FROZEN)" \
	    || { echo "$@: ECO_RECORD, ECO_CONFIG and ECO_FROZEN must be given"; exit 1; }
	$(PYTHON) flow/eco_frozen.py --record $(ECO_RECORD) --config $(ECO_CONFIG) $(ECO_FROZEN) \
	    $(if $(filter frozen-check,$*),--check)
