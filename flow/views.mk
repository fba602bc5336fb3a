# ------------------------------------------------------------------
# views.mk    Hand-off views of the final layout, each read back
# ------------------------------------------------------------------

BUILD         ?= build
FLOW_BUILD    ?= $(BUILD)/flow
PYTHON        ?= python3
KLAYOUT       ?= klayout
GDS_FILE      ?= $(FLOW_BUILD)/kws_chip.gds

export FLOW_BUILD

VIEWS_DIR     ?= $(BUILD)/views

# The clk period that the views' constraints and timing models take; the
# layout stays the die's own
VIEWS_CLK_PERIOD ?= $(CLK_PERIOD)
VIEWS_TEST    ?= $(BUILD)/views_test
VIEWS_LOGS     = $(VIEWS_DIR)/logs
VIEWS_WORK     = $(VIEWS_DIR)/work
VIEWS_CHECKS   = $(VIEWS_DIR)/check
VIEWS_CORNERS  = slow typ fast
VIEWS_MODES    = func bist shift capture
VIEWS_SPEF     = $(VIEWS_DIR)/spef/kws_chip.nom.spef
VIEWS_MODEL_SDC = $(VIEWS_WORK)/func_no_driver.sdc

VIEWS_DB       = $(FLOW_BUILD)/final.odb
VIEWS_DEF      = $(FLOW_BUILD)/final.def
VIEWS_COMMON   = flow/common.tcl flow/settings.tcl flow/corners.tcl
VIEWS_CONSTRAINTS = $(wildcard constraints/*.sdc constraints/*.tcl)
VIEWS_CHECK_RUN = flow/views_check.tcl $(VIEWS_COMMON)

VIEWS_FILES = $(VIEWS_DIR)/kws_chip.gds $(VIEWS_DIR)/kws_chip.lef \
              $(VIEWS_DIR)/kws_chip.v $(VIEWS_DIR)/kws_chip.pg.v $(VIEWS_SPEF) \
              $(VIEWS_CORNERS:%=$(VIEWS_DIR)/lib/kws_chip_%.lib) \
              $(VIEWS_MODES:%=$(VIEWS_DIR)/sdc/kws_chip.%.sdc)
VIEWS_OK    = $(VIEWS_CHECKS)/gds.ok $(VIEWS_CHECKS)/netlist.ok $(VIEWS_CHECKS)/pgnet.ok \
              $(VIEWS_CHECKS)/spef.ok \
              $(VIEWS_CORNERS:%=$(VIEWS_CHECKS)/model_%.ok) \
              $(VIEWS_MODES:%=$(VIEWS_CHECKS)/sdc_%.ok)

.PHONY: views views-100 views-test views-clean

# Files of pattern rules are kept, not removed as intermediates
.SECONDARY: $(VIEWS_FILES) $(VIEWS_CORNERS:%=$(VIEWS_WORK)/kws_chip_%.flat) \
            $(VIEWS_MODES:%=$(VIEWS_WORK)/sdc_%.figures)

views: $(VIEWS_DIR)/views.rpt
	@cat $<

# The views of the 100 MHz grade of a die laid out for a shorter period:
# the same layout, with the timing model and the constraints of every
# mode at 10 ns. The die's own CLK_PERIOD stays, since the layout would
# otherwise be built again for the other grade.
views-100:
	@$(MAKE) --no-print-directory views VIEWS_CLK_PERIOD=10.0 VIEWS_DIR=$(BUILD)/views_100 \
	    VIEWS_TEST=$(BUILD)/views_100_test

# Wall time of a step in tenths of a second
views_clock = $$(date +%s%N)
define views_time
	elapsed=$$(( ($(views_clock) - start) / 100000000 )); \
	echo "$(1) $$(( elapsed / 10 )).$$(( elapsed % 10 )) s" >> $(VIEWS_LOGS)/times.txt
endef

# Runs one step, keeps its log and wall time, and shows the end of the
# log when the step fails.
define views_run
	@mkdir -p $(VIEWS_LOGS)
	@start=$(views_clock); \
	CLK_PERIOD=$(VIEWS_CLK_PERIOD) $(2) > $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -20 $(VIEWS_LOGS)/$(1).log; exit 1; }; \
	$(call views_time,$(1)); \
	echo "views: $(1) done ($$(tail -1 $(VIEWS_LOGS)/times.txt | cut -d' ' -f2-))"
endef

# Runs one read-back. It passes only with exit status 0 and a last
# result line PASS, which goes into the stamp for the table.
define views_check
	@mkdir -p $(VIEWS_LOGS) $(VIEWS_CHECKS)
	@rm -f $@
	@start=$(views_clock); \
	CLK_PERIOD=$(VIEWS_CLK_PERIOD) $(2) > $(VIEWS_LOGS)/$(1).log 2>&1; status=$$?; \
	result=$$(grep -E '^(PASS|FAIL)  ' $(VIEWS_LOGS)/$(1).log | tail -1); \
	$(call views_time,$(1)); \
	case "$$status:$$result" in \
	    0:PASS*) echo "$$result" > $@; echo "$$result" ;; \
	    *) echo "$${result:-FAIL  $(1): no result (exit $$status)}"; \
	       tail -8 $(VIEWS_LOGS)/$(1).log; exit 1 ;; \
	esac
endef

# ---- Views -----------------------------------------------------------

# The GDS of make gds, copied so that the hand-off set stays whole
$(VIEWS_DIR)/kws_chip.gds: $(GDS_FILE)
	$(call views_run,gds_copy,cp -f $< $@)

$(VIEWS_DIR)/kws_chip.lef $(VIEWS_DIR)/kws_chip.v $(VIEWS_DIR)/kws_chip.pg.v &: \
        $(VIEWS_DB) flow/views.tcl $(VIEWS_COMMON)
	$(call views_run,abstract_netlists,VIEWS_DIR=$(VIEWS_DIR) $(PNR) flow/views.tcl)

$(VIEWS_SPEF): $(VIEWS_DEF) flow/views_extract.tcl $(VIEWS_COMMON)
	$(call views_run,spef,VIEWS_DIR=$(VIEWS_DIR) VIEWS_SPEF=$@ $(OPENROAD) flow/views_extract.tcl)

# The functional constraints without set_driving_cell
$(VIEWS_MODEL_SDC): constraints/func.sdc $(VIEWS_CONSTRAINTS) flow/views_sdc.py
	$(call views_run,model_sdc,$(PYTHON) flow/views_sdc.py constraints/func.sdc --no-driver --output $@)

$(VIEWS_DIR)/lib/kws_chip_%.lib $(VIEWS_WORK)/kws_chip_%.flat: $(VIEWS_DB) $(VIEWS_MODEL_SDC) $(VIEWS_SPEF) \
        flow/views_liberty.tcl $(VIEWS_COMMON)
	$(call views_run,liberty_$*,VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_MODEL_SDC) \
	    VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_MODEL=$(VIEWS_DIR)/lib/kws_chip_$*.lib \
	    VIEWS_FLAT=$(VIEWS_WORK)/kws_chip_$*.flat $(PNR) flow/views_liberty.tcl)

$(VIEWS_DIR)/sdc/kws_chip.%.sdc: $(VIEWS_DB) $(VIEWS_CONSTRAINTS) flow/views_mode.tcl $(VIEWS_COMMON)
	$(call views_run,sdc_$*,VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$* VIEWS_MODE_SDC=$@ $(PNR) flow/views_mode.tcl)

# ---- Read-back ---------------------------------------------------------

$(VIEWS_CHECKS)/gds.ok: $(VIEWS_DIR)/kws_chip.gds $(VIEWS_DIR)/kws_chip.lef flow/views_gds.py
	$(call views_check,check_gds,$(KLAYOUT) -zz -rd gds=$< -rd lef=$(VIEWS_DIR)/kws_chip.lef -r flow/views_gds.py)

$(VIEWS_CHECKS)/model_%.ok: $(VIEWS_DIR)/lib/kws_chip_%.lib $(VIEWS_DIR)/kws_chip.lef $(VIEWS_WORK)/kws_chip_%.flat \
        $(VIEWS_CHECK_RUN)
	$(call views_check,check_model_$*,VIEWS_CHECK=model VIEWS_CORNER=$* VIEWS_FILE=$< \
	    VIEWS_LEF=$(VIEWS_DIR)/kws_chip.lef VIEWS_FLAT=$(VIEWS_WORK)/kws_chip_$*.flat $(OPENROAD) flow/views_check.tcl)

$(VIEWS_CHECKS)/netlist.ok: $(VIEWS_DIR)/kws_chip.v $(VIEWS_DEF) $(VIEWS_CHECK_RUN)
	$(call views_check,check_netlist,VIEWS_CHECK=netlist VIEWS_FILE=$< VIEWS_DEF=$(VIEWS_DEF) \
	    $(OPENROAD) flow/views_check.tcl)

$(VIEWS_CHECKS)/pgnet.ok: $(VIEWS_DIR)/kws_chip.pg.v $(VIEWS_DEF) $(VIEWS_CHECK_RUN)
	$(call views_check,check_pgnet,VIEWS_CHECK=pgnet VIEWS_FILE=$< VIEWS_DEF=$(VIEWS_DEF) \
	    $(OPENROAD) flow/views_check.tcl)

$(VIEWS_CHECKS)/spef.ok: $(VIEWS_SPEF) $(VIEWS_DIR)/kws_chip.v $(VIEWS_CHECK_RUN)
	$(call views_check,check_spef,VIEWS_CHECK=spef VIEWS_FILE=$< VIEWS_NETLIST=$(VIEWS_DIR)/kws_chip.v \
	    $(OPENROAD) flow/views_check.tcl)

# The mode's own constraints read the same way, for the read-back to
# compare with
$(VIEWS_WORK)/sdc_%.figures: $(VIEWS_DIR)/kws_chip.v $(VIEWS_CONSTRAINTS) $(VIEWS_CHECK_RUN)
	$(call views_run,sdc_source_$*,VIEWS_CHECK=sdc_source VIEWS_MODE=$* VIEWS_FILE=constraints/$*.sdc \
	    VIEWS_FIGURES=$@ VIEWS_NETLIST=$(VIEWS_DIR)/kws_chip.v $(OPENROAD) flow/views_check.tcl)

$(VIEWS_CHECKS)/sdc_%.ok: $(VIEWS_DIR)/sdc/kws_chip.%.sdc $(VIEWS_WORK)/sdc_%.figures $(VIEWS_DIR)/kws_chip.v \
        $(VIEWS_CHECK_RUN)
	$(call views_check,check_sdc_$*,VIEWS_CHECK=sdc VIEWS_MODE=$* VIEWS_FILE=$< \
	    VIEWS_FIGURES=$(VIEWS_WORK)/sdc_$*.figures VIEWS_NETLIST=$(VIEWS_DIR)/kws_chip.v $(OPENROAD) flow/views_check.tcl)

$(VIEWS_DIR)/views.rpt: $(VIEWS_OK) flow/views_report.py
	@$(PYTHON) flow/views_report.py --views $(VIEWS_DIR) --output $@ > /dev/null \
	    || { $(PYTHON) flow/views_report.py --views $(VIEWS_DIR); exit 1; }

# ---- Read-back on bad views --------------------------------------------
# Each bad view must fail its read-back with the reason named.

VIEWS_TEST_CASES = truncated_liberty wrong_corner_liberty two_corner_liberty lef_missing_pin \
                   sdc_missing_port sdc_no_case_analysis sdc_unbounded_input netlist_unknown_cell \
                   pgnet_open_supply truncated_spef truncated_gds

# $(1) case, $(2) read-back command, $(3) pattern of the FAIL line
define views_expect_fail
	@if $(2) > $(VIEWS_TEST)/$(1).log 2>&1; then \
	    echo "views-test: the read-back passed $(1)"; exit 1; fi; \
	result=$$(grep -E '^FAIL  ' $(VIEWS_TEST)/$(1).log | tail -1); \
	echo "$$result" | grep -q -E '$(3)' \
	    || { echo "views-test: $(1) failed for another reason: $${result:-no FAIL line}"; exit 1; }; \
	echo "views-test: $(1): $$result" | tee -a $(VIEWS_TEST)/results.txt
endef

VIEWS_TEST_MODEL = VIEWS_CHECK=model VIEWS_LEF=$(VIEWS_DIR)/kws_chip.lef $(OPENROAD) flow/views_check.tcl
VIEWS_TEST_SDC   = VIEWS_CHECK=sdc VIEWS_MODE=func VIEWS_FIGURES=$(VIEWS_WORK)/sdc_func.figures \
                   VIEWS_NETLIST=$(VIEWS_DIR)/kws_chip.v $(OPENROAD) flow/views_check.tcl

views-test: $(VIEWS_FILES) $(VIEWS_WORK)/kws_chip_fast.flat $(VIEWS_MODEL_SDC) $(VIEWS_CHECK_RUN) \
            $(VIEWS_WORK)/sdc_func.figures \
            flow/views_liberty.tcl flow/views_gds.py
	@rm -rf $(VIEWS_TEST); mkdir -p $(VIEWS_TEST)
	@head -c $$(( $$(wc -c < $(VIEWS_DIR)/lib/kws_chip_slow.lib) / 2 )) $(VIEWS_DIR)/lib/kws_chip_slow.lib \
	    > $(VIEWS_TEST)/truncated.lib
	$(call views_expect_fail,truncated_liberty,VIEWS_CORNER=slow VIEWS_FILE=$(VIEWS_TEST)/truncated.lib \
	    $(VIEWS_TEST_MODEL),read_liberty)
	$(call views_expect_fail,wrong_corner_liberty,VIEWS_CORNER=fast VIEWS_FILE=$(VIEWS_DIR)/lib/kws_chip_slow.lib \
	    $(VIEWS_TEST_MODEL),no library kws_chip_fast)
	@VIEWS_WORK=$(VIEWS_TEST) VIEWS_CORNER=fast VIEWS_ALSO_LOAD=slow VIEWS_SDC=$(VIEWS_MODEL_SDC) \
	    VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_MODEL=$(VIEWS_TEST)/two_corner_fast.lib \
	    VIEWS_FLAT=$(VIEWS_TEST)/two_corner_fast.flat $(PNR) flow/views_liberty.tcl \
	    > $(VIEWS_TEST)/two_corner_fast.log 2>&1 || { tail -5 $(VIEWS_TEST)/two_corner_fast.log; exit 1; }
	$(call views_expect_fail,two_corner_liberty,VIEWS_CORNER=fast VIEWS_FILE=$(VIEWS_TEST)/two_corner_fast.lib \
	    VIEWS_FLAT=$(VIEWS_WORK)/kws_chip_fast.flat $(VIEWS_TEST_MODEL),least period)
	@sed '/^  PIN wake\[3\]$$/,/^  END wake\[3\]$$/d' $(VIEWS_DIR)/kws_chip.lef > $(VIEWS_TEST)/missing_pin.lef
	$(call views_expect_fail,lef_missing_pin,VIEWS_CORNER=slow VIEWS_FILE=$(VIEWS_DIR)/lib/kws_chip_slow.lib \
	    VIEWS_CHECK=model VIEWS_LEF=$(VIEWS_TEST)/missing_pin.lef $(OPENROAD) flow/views_check.tcl,has no LEF pin)
	@{ cat $(VIEWS_DIR)/sdc/kws_chip.func.sdc; \
	   echo 'set_input_delay 1.0 -clock clk [get_ports no_such_port]'; } > $(VIEWS_TEST)/missing_port.sdc
	$(call views_expect_fail,sdc_missing_port,VIEWS_FILE=$(VIEWS_TEST)/missing_port.sdc $(VIEWS_TEST_SDC),no_such_port)
	@grep -v '^set_case_analysis' $(VIEWS_DIR)/sdc/kws_chip.func.sdc > $(VIEWS_TEST)/no_case_analysis.sdc
	$(call views_expect_fail,sdc_no_case_analysis,VIEWS_FILE=$(VIEWS_TEST)/no_case_analysis.sdc $(VIEWS_TEST_SDC),ports under case analysis differ)
	@# write_sdc puts each port of a -from list on a line of its own
	@sed '/^set_max_delay /,/[0-9]$$/{/get_ports {rst_n}/d}' $(VIEWS_DIR)/sdc/kws_chip.func.sdc \
	    > $(VIEWS_TEST)/unbounded_input.sdc
	$(call views_expect_fail,sdc_unbounded_input,VIEWS_FILE=$(VIEWS_TEST)/unbounded_input.sdc $(VIEWS_TEST_SDC),rst_n has neither)
	@sed '0,/^ sg13g2_buf_1 /s//  sg13g2_no_such_cell /' $(VIEWS_DIR)/kws_chip.v > $(VIEWS_TEST)/unknown_cell.v
	$(call views_expect_fail,netlist_unknown_cell,VIEWS_CHECK=netlist VIEWS_FILE=$(VIEWS_TEST)/unknown_cell.v \
	    VIEWS_DEF=$(VIEWS_DEF) $(OPENROAD) flow/views_check.tcl,sg13g2_no_such_cell)
	@sed '0,/\.VDD(VDD)/s//.VDD()/' $(VIEWS_DIR)/kws_chip.pg.v > $(VIEWS_TEST)/open_supply.pg.v
	$(call views_expect_fail,pgnet_open_supply,VIEWS_CHECK=pgnet VIEWS_FILE=$(VIEWS_TEST)/open_supply.pg.v \
	    VIEWS_DEF=$(VIEWS_DEF) $(OPENROAD) flow/views_check.tcl,supply pins off the supply nets)
	@head -n $$(( $$(wc -l < $(VIEWS_SPEF)) / 2 )) $(VIEWS_SPEF) > $(VIEWS_TEST)/truncated.spef
	$(call views_expect_fail,truncated_spef,VIEWS_CHECK=spef VIEWS_FILE=$(VIEWS_TEST)/truncated.spef \
	    VIEWS_NETLIST=$(VIEWS_DIR)/kws_chip.v $(OPENROAD) flow/views_check.tcl,read_spef|unannotated|drivers)
	@head -c 1000000 $(VIEWS_DIR)/kws_chip.gds > $(VIEWS_TEST)/truncated.gds
	$(call views_expect_fail,truncated_gds,$(KLAYOUT) -zz -rd gds=$(VIEWS_TEST)/truncated.gds \
	    -rd lef=$(VIEWS_DIR)/kws_chip.lef -r flow/views_gds.py,cannot read)
	@echo "views-test: the read-back fails on all $(words $(VIEWS_TEST_CASES)) bad views"

views-clean:
	rm -rf $(VIEWS_DIR) $(VIEWS_TEST)
