# ------------------------------------------------------------------
# flow.mk    Layout stages from netlist to placement
# ------------------------------------------------------------------

FLOW_BUILD   ?= build/flow
FLOW_NETLIST ?= build/synth/kws_chip.v
FLOW_SDC     ?= constraints/flow.sdc
FLOW_LOGS     = $(FLOW_BUILD)/logs
FLOW_REPORTS  = $(FLOW_BUILD)/reports

export FLOW_BUILD FLOW_NETLIST FLOW_SDC

FLOW_COMMON   = flow/common.tcl flow/settings.tcl
FLOW_CONSTRAINTS = $(FLOW_SDC) $(wildcard constraints/*.tcl)
FLOW_CHECKS   = utilization notch macros macro_pins acc_rows halos pads routing_layers scan_chains
FLOW_FAULTS   = tests/cases/floorplan_faults.tcl

# Runs one stage script, keeps its log and its wall time, and shows the
# end of the log when the stage fails.
define flow_run
	@mkdir -p $(FLOW_LOGS)
	@start=$$(date +%s); \
	$(PNR) $(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -40 $(FLOW_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_LOGS)/times.txt
endef

.PHONY: flow flow-floorplan flow-pads flow-macros flow-pdn flow-place \
        flow-report flow-picture flow-check flow-check-test flow-clean

flow: flow-report flow-picture flow-check

flow-floorplan: $(FLOW_BUILD)/1_floorplan.odb
flow-pads:      $(FLOW_BUILD)/2_pads.odb
flow-macros:    $(FLOW_BUILD)/3_macros.odb
flow-pdn:       $(FLOW_BUILD)/4_pdn.odb
flow-place:     $(FLOW_BUILD)/5_place.odb
flow-report:    $(FLOW_REPORTS)/5_place.rpt
flow-picture:   $(FLOW_BUILD)/5_place.png

# ---- Stages ----------------------------------------------------------

# The netlist's path is kept in the build, so that a run on another
# netlist starts again from the floorplan.
.PHONY: flow-netlist-path
$(FLOW_BUILD)/netlist.path: flow-netlist-path
	@mkdir -p $(FLOW_BUILD)
	@echo "$(abspath $(FLOW_NETLIST))" | cmp -s - $@ || echo "$(abspath $(FLOW_NETLIST))" > $@

$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_NETLIST) $(FLOW_BUILD)/netlist.path flow/floorplan.tcl $(FLOW_COMMON)
	$(call flow_run,1_floorplan,flow/floorplan.tcl)

$(FLOW_BUILD)/2_pads.odb: $(FLOW_BUILD)/1_floorplan.odb flow/pads.tcl $(FLOW_COMMON)
	$(call flow_run,2_pads,flow/pads.tcl)

$(FLOW_BUILD)/3_macros.odb: $(FLOW_BUILD)/2_pads.odb flow/macros.tcl $(FLOW_COMMON) \
                            $(wildcard flow/scan_swap.tcl)
	$(call flow_run,3_macros,flow/macros.tcl)

$(FLOW_BUILD)/4_pdn.odb: $(FLOW_BUILD)/3_macros.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call flow_run,4_pdn,flow/pdn.tcl)

$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/4_pdn.odb flow/place.tcl $(FLOW_COMMON) \
                           $(FLOW_CONSTRAINTS) $(wildcard flow/scan_stitch.tcl)
	$(call flow_run,5_place,flow/place.tcl)

$(FLOW_REPORTS)/5_place.rpt: $(FLOW_BUILD)/5_place.odb flow/report_place.tcl $(FLOW_CONSTRAINTS)
	$(call flow_run,5_report,flow/report_place.tcl)

$(FLOW_BUILD)/5_place.png: $(FLOW_BUILD)/5_place.odb flow/picture.tcl
	@mkdir -p $(FLOW_LOGS)
	FLOW_STAGE=5_place QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl \
	    > $(FLOW_LOGS)/5_picture.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_picture.log; exit 1; }

# ---- Checks ----------------------------------------------------------

flow-check: $(FLOW_BUILD)/5_place.odb
	$(call flow_run,check_floorplan,flow/check_floorplan.tcl)
	@cat $(FLOW_REPORTS)/check_floorplan.rpt

# The check must fail on a design broken in every way that it looks
# for, and name each broken target.
flow-check-test: $(FLOW_BUILD)/5_place.odb
	@mkdir -p $(FLOW_LOGS)
	@if FLOW_CHECK_EDIT=$(FLOW_FAULTS) $(PNR) flow/check_floorplan.tcl \
	        > $(FLOW_LOGS)/check_floorplan_faults.log 2>&1; then \
	    echo "floorplan check passed $(FLOW_FAULTS)"; exit 1; \
	fi
	@for check in $(FLOW_CHECKS); do \
	    grep -q "^FAIL  $$check " $(FLOW_LOGS)/check_floorplan_faults.log \
	        || { echo "floorplan check missed $$check on $(FLOW_FAULTS)"; exit 1; }; \
	done
	@echo "floorplan check fails on $(FLOW_FAULTS) in all $(words $(FLOW_CHECKS)) checks"

flow-clean:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def $(FLOW_BUILD)/*.png $(FLOW_LOGS) $(FLOW_REPORTS)
