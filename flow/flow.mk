# ------------------------------------------------------------------
# flow.mk    Layout stages from netlist to final views
# ------------------------------------------------------------------

FLOW_BUILD   ?= $(BUILD)/flow
FLOW_NETLIST ?= $(BUILD)/synth/kws_chip.v
FLOW_SDC     ?= constraints/flow.sdc
FLOW_LOGS     = $(FLOW_BUILD)/logs
FLOW_REPORTS  = $(FLOW_BUILD)/reports

export FLOW_BUILD FLOW_NETLIST FLOW_SDC

FLOW_COMMON   = flow/common.tcl flow/settings.tcl $(FLOW_DIE_SETTINGS) tools/route_messages.tcl \
                tools/tree_options.tcl
FLOW_CONSTRAINTS = $(FLOW_SDC) $(wildcard constraints/*.tcl)
FLOW_CHECKS   = utilization outline macros macro_pins acc_rows halos pads routing_layers scan_chains \
                spare_cells spare_scan unloaded revision_cells
FLOW_FAULTS   = tests/cases/floorplan_faults.tcl
SPARE_FAULTS  = tests/cases/spare_group_missing.tcl tests/cases/spare_cell_moved.tcl

# Cases that one check must fail on its own, as case:check
CHECK_FAULTS  = tests/cases/spare_gating_2_0.tcl:spare_scan tests/cases/unloaded_cell.tcl:unloaded

# Runs one stage script, keeps its log and its wall time, and shows the
# end of the log when the stage fails.
define flow_run
	@mkdir -p $(FLOW_LOGS)
	@start=$$(date +%s); \
	$(PNR) $(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -40 $(FLOW_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_LOGS)/times.txt
endef

.PHONY: flow flow-floorplan flow-pads flow-macros flow-pdn flow-place \
        flow-report flow-picture flow-check flow-check-test flow-clean \
        flow-cts flow-route flow-eco flow-final flow-clock flow-hold \
        flow-clock-test flow-hold-test flow-final-check flow-final-check-test split-nets-test

flow: flow-report flow-picture flow-check

flow-floorplan: $(FLOW_BUILD)/1_floorplan.odb
flow-pads:      $(FLOW_BUILD)/2_pads.odb
flow-macros:    $(FLOW_BUILD)/3_macros.odb
flow-pdn:       $(FLOW_BUILD)/4_pdn.odb
flow-place:     $(FLOW_BUILD)/5_place.odb
flow-report:    $(FLOW_REPORTS)/5_place.rpt
flow-picture:   $(FLOW_BUILD)/5_place.png
flow-cts:       $(FLOW_BUILD)/6_cts.odb
flow-route:     $(FLOW_BUILD)/7_route.odb
flow-eco:       $(FLOW_BUILD)/8_eco.odb
flow-final:     $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.png flow-clock flow-hold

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
                           $(FLOW_CONSTRAINTS) $(wildcard flow/scan_stitch.tcl) \
                           flow/spares.tcl flow/revision_cells.tcl
	$(call flow_run,5_place,flow/place.tcl)

$(FLOW_REPORTS)/5_place.rpt: $(FLOW_BUILD)/5_place.odb flow/report_place.tcl $(FLOW_CONSTRAINTS)
	$(call flow_run,5_report,flow/report_place.tcl)

$(FLOW_BUILD)/5_place.png: $(FLOW_BUILD)/5_place.odb flow/picture.tcl
	@mkdir -p $(FLOW_LOGS)
	FLOW_STAGE=5_place QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl \
	    > $(FLOW_LOGS)/5_picture.log 2>&1 || { tail -20 $(FLOW_LOGS)/5_picture.log; exit 1; }

# ---- Clock tree to final views --------------------------------------

FLOW_LATE = flow/corners.tcl $(FLOW_COMMON) $(FLOW_CONSTRAINTS)

# Extracts a routed stage with the open tool, as sign-off does
define flow_extract
	@FLOW_STAGE=$(1) $(OPENROAD) flow/extract.tcl > $(FLOW_LOGS)/$(1)_extract.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/$(1)_extract.log; exit 1; }
endef

$(FLOW_BUILD)/6_cts.odb: $(FLOW_BUILD)/5_place.odb flow/cts.tcl $(FLOW_LATE)
	$(call flow_run,6_cts,flow/cts.tcl)

$(FLOW_BUILD)/7_route.odb: $(FLOW_BUILD)/6_cts.odb flow/route.tcl flow/extract.tcl $(FLOW_LATE)
	$(call flow_run,7_route,flow/route.tcl)
	$(call flow_extract,7_route)

# A net that extracts in two parts, although its wires join every pin,
# is routed again, and the stage fails if one stays split.
define flow_reroute
	@$(PYTHON) flow/split_nets.py --spef $(FLOW_BUILD)/$(1).spef --output $(FLOW_REPORTS)/$(1)_split.txt
	@if [ -s $(FLOW_REPORTS)/$(1)_split.txt ]; then \
	    FLOW_STAGE=$(1) $(PNR) flow/reroute.tcl > $(FLOW_LOGS)/$(1)_reroute.log 2>&1 \
	        || { tail -20 $(FLOW_LOGS)/$(1)_reroute.log; exit 1; }; \
	    grep "^reroute: .* nets," $(FLOW_LOGS)/$(1)_reroute.log; \
	    FLOW_STAGE=$(1) $(OPENROAD) flow/extract.tcl > $(FLOW_LOGS)/$(1)_extract.log 2>&1 \
	        || { tail -20 $(FLOW_LOGS)/$(1)_extract.log; exit 1; }; \
	    $(PYTHON) flow/split_nets.py --spef $(FLOW_BUILD)/$(1).spef --output $(FLOW_REPORTS)/$(1)_split_after.txt; \
	    test ! -s $(FLOW_REPORTS)/$(1)_split_after.txt || { echo "$(1): nets still split after the reroute"; exit 1; }; \
	fi
endef

$(FLOW_BUILD)/8_eco.odb: $(FLOW_BUILD)/7_route.odb flow/eco.tcl flow/reroute.tcl flow/split_nets.py $(FLOW_LATE)
	$(call flow_run,8_eco,flow/eco.tcl)
	$(call flow_extract,8_eco)
	$(call flow_reroute,8_eco)

$(FLOW_BUILD)/final.def: $(FLOW_BUILD)/8_eco.odb flow/final.tcl $(FLOW_LATE)
	$(call flow_run,final,flow/final.tcl)
	cp $(FLOW_BUILD)/8_eco.spef $(FLOW_BUILD)/final.spef

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.def ;
$(FLOW_BUILD)/wake_nets.txt: $(FLOW_BUILD)/final.def ;

$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.def flow/picture.tcl
	@mkdir -p $(FLOW_LOGS)
	FLOW_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl \
	    > $(FLOW_LOGS)/final_picture.log 2>&1 || { tail -20 $(FLOW_LOGS)/final_picture.log; exit 1; }

# ---- Clock and hold checks -------------------------------------------

# Insertion and skew at the slow corner, clock-pin slew at the typical
# one, and every figure at all three, in functional use and in shift
CLOCK_STAGE   ?= final
CLOCK_MODES    = func shift
CLOCK_CORNERS  = slow typ fast

flow-clock: $(FLOW_BUILD)/$(CLOCK_STAGE).odb flow/report_clock.tcl
	@mkdir -p $(FLOW_LOGS)
	@status=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	    FLOW_STAGE=$(CLOCK_STAGE) FLOW_MODE=$$mode FLOW_CORNER=$$corner $(PNR) flow/report_clock.tcl \
	        > $(FLOW_LOGS)/clock_$${mode}_$${corner}.log 2>&1 || status=1; \
	    cat $(FLOW_REPORTS)/clock_$(CLOCK_STAGE)_$${mode}_$${corner}.rpt 2>/dev/null \
	        || { tail -5 $(FLOW_LOGS)/clock_$${mode}_$${corner}.log; status=1; }; \
	done; done; exit $$status

flow-hold: $(FLOW_BUILD)/$(CLOCK_STAGE).odb flow/report_hold.tcl
	@FLOW_STAGE=$(CLOCK_STAGE) $(PNR) flow/report_hold.tcl > $(FLOW_LOGS)/hold.log 2>&1; status=$$?; \
	    cat $(FLOW_REPORTS)/hold_$(CLOCK_STAGE).rpt 2>/dev/null || tail -5 $(FLOW_LOGS)/hold.log; exit $$status

# Each check must fail once its limit is tightened below the layout's
# own figure; a tolerance of -1 ns leaves the spare flops no room within
# the register tree's spread. The spare flops must lose their clock in
# func mode with release 2.0's gating put back.
flow-clock-test: $(FLOW_BUILD)/$(CLOCK_STAGE).odb flow/report_clock.tcl
	@if FLOW_STAGE=$(CLOCK_STAGE) CLOCK_INSERTION_LIMIT=1.0 CLOCK_SKEW_LIMIT=0.02 CLOCK_WAKE_LIMIT=0.5 \
	        CLOCK_SPARE_TOLERANCE=-1.0 \
	        $(PNR) flow/report_clock.tcl > $(FLOW_LOGS)/clock_faults.log 2>&1; then \
	    echo "clock check passed with tightened limits"; exit 1; fi
	@for check in "clk registers insertion" "clk register skew" "clk wake branch" "clk spare insertion"; do \
	    grep -q "^FAIL  $$check" $(FLOW_LOGS)/clock_faults.log \
	        || { echo "clock check missed $$check"; exit 1; }; done
	@if FLOW_STAGE=$(CLOCK_STAGE) FLOW_CORNER=typ CLOCK_SLEW_LIMIT=0.02 \
	        $(PNR) flow/report_clock.tcl > $(FLOW_LOGS)/clock_slew_faults.log 2>&1; then \
	    echo "clock slew check passed with a tightened limit"; exit 1; fi
	@if FLOW_STAGE=$(CLOCK_STAGE) FLOW_MODE=func FLOW_CLOCK_EDIT=tests/cases/spare_gating_2_0.tcl \
	        $(PNR) flow/report_clock.tcl > $(FLOW_LOGS)/clock_spare_faults.log 2>&1; then \
	    echo "clock check passed the spare flops unclocked in func"; exit 1; fi
	@grep -q "^FAIL  clk spare flops" $(FLOW_LOGS)/clock_spare_faults.log \
	    || { echo "clock check missed clk spare flops"; exit 1; }
	@grep -h "^FAIL" $(FLOW_LOGS)/clock_faults.log $(FLOW_LOGS)/clock_slew_faults.log \
	    $(FLOW_LOGS)/clock_spare_faults.log

flow-hold-test: $(FLOW_BUILD)/$(CLOCK_STAGE).odb flow/report_hold.tcl
	@if FLOW_STAGE=$(CLOCK_STAGE) HOLD_AREA_LIMIT=0.1 $(PNR) flow/report_hold.tcl \
	        > $(FLOW_LOGS)/hold_faults.log 2>&1; then \
	    echo "hold check passed with a tightened limit"; exit 1; fi
	@grep -h "^FAIL" $(FLOW_LOGS)/hold_faults.log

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
	@for case in $(SPARE_FAULTS); do \
	    if FLOW_CHECK_EDIT=$$case $(PNR) flow/check_floorplan.tcl \
	            > $(FLOW_LOGS)/check_floorplan_$$(basename $$case .tcl).log 2>&1; then \
	        echo "floorplan check passed $$case"; exit 1; \
	    fi; \
	    grep -A2 "^FAIL  spare_cells " $(FLOW_LOGS)/check_floorplan_$$(basename $$case .tcl).log \
	        || { echo "floorplan check missed spare_cells on $$case"; exit 1; }; \
	done
	@for entry in $(CHECK_FAULTS); do \
	    case=$${entry%%:*}; check=$${entry##*:}; \
	    if FLOW_CHECK_EDIT=$$case $(PNR) flow/check_floorplan.tcl \
	            > $(FLOW_LOGS)/check_floorplan_$$(basename $$case .tcl).log 2>&1; then \
	        echo "floorplan check passed $$case"; exit 1; \
	    fi; \
	    grep -A3 "^FAIL  $$check " $(FLOW_LOGS)/check_floorplan_$$(basename $$case .tcl).log \
	        || { echo "floorplan check missed $$check on $$case"; exit 1; }; \
	done

# The spare and revision cells of the final layout against the record
# of their insertion, with the chains, macros and keep-outs. Routing
# layers are left to the sign-off command's routing check, which reads
# every wire far faster.
FINAL_CHECKS = utilization outline macros halos scan_chains spare_cells spare_scan unloaded revision_cells

flow-final-check: $(FLOW_BUILD)/final.odb
	@mkdir -p $(FLOW_LOGS)
	FLOW_STAGE=final FLOW_CHECK_ONLY="$(FINAL_CHECKS)" $(PNR) flow/check_floorplan.tcl \
	    > $(FLOW_LOGS)/check_floorplan_final.log 2>&1 \
	    || { tail -30 $(FLOW_LOGS)/check_floorplan_final.log; exit 1; }
	@cat $(FLOW_REPORTS)/check_floorplan_final.rpt

# The same check must fail on the final layout with a spare cell moved,
# and each case of CHECK_FAULTS in its own check
flow-final-check-test: $(FLOW_BUILD)/final.odb
	@mkdir -p $(FLOW_LOGS)
	@if FLOW_STAGE=final FLOW_CHECK_ONLY="spare_cells" FLOW_CHECK_EDIT=tests/cases/spare_cell_moved.tcl \
	        $(PNR) flow/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_final_faults.log 2>&1; then \
	    echo "final floorplan check passed a moved spare cell"; exit 1; fi
	@grep -A2 "^FAIL  spare_cells " $(FLOW_LOGS)/check_floorplan_final_faults.log
	@for entry in $(CHECK_FAULTS); do \
	    case=$${entry%%:*}; check=$${entry##*:}; \
	    if FLOW_STAGE=final FLOW_CHECK_ONLY="$$check" FLOW_CHECK_EDIT=$$case $(PNR) flow/check_floorplan.tcl \
	            > $(FLOW_LOGS)/check_floorplan_final_$$(basename $$case .tcl).log 2>&1; then \
	        echo "final floorplan check passed $$case"; exit 1; \
	    fi; \
	    grep -A3 "^FAIL  $$check " $(FLOW_LOGS)/check_floorplan_final_$$(basename $$case .tcl).log \
	        || { echo "final floorplan check missed $$check on $$case"; exit 1; }; \
	done

flow-clean:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.def $(FLOW_BUILD)/*.png $(FLOW_BUILD)/*.spef \
	       $(FLOW_BUILD)/*.sdc $(FLOW_LOGS) $(FLOW_REPORTS)

# The split-net check must find the net of the case file that its
# resistors leave in two parts, and only that one
split-nets-test: flow/split_nets.py tests/cases/split_net.spef
	@mkdir -p $(FLOW_REPORTS)
	$(PYTHON) flow/split_nets.py --spef tests/cases/split_net.spef --output $(FLOW_REPORTS)/split_nets_test.txt
	@test "$$(cat $(FLOW_REPORTS)/split_nets_test.txt)" = "split" \
	    || { echo "split-nets-test: expected the net split alone, found: $$(cat $(FLOW_REPORTS)/split_nets_test.txt)"; exit 1; }
