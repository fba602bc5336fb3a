# ------------------------------------------------------------------
# gds.mk    GDS hand-off and its TopMetal2 check
# ------------------------------------------------------------------

BUILD        ?= build
FLOW_BUILD   ?= $(BUILD)/flow
FLOW_LOGS    ?= $(FLOW_BUILD)/logs
FLOW_REPORTS ?= $(FLOW_BUILD)/reports
KLAYOUT      ?= klayout
GDS_DEF      ?= $(FLOW_BUILD)/final.def
GDS_FILE     ?= $(FLOW_BUILD)/kws_chip.gds
GDS_WORK     ?= $(BUILD)/gds
GDS_LOGS     ?= $(FLOW_LOGS)
TM2_CASES     = $(GDS_WORK)/tests

.PHONY: gds check-tm2 check-tm2-test

gds: $(GDS_FILE)

$(GDS_FILE): $(GDS_DEF) $(dir $(GDS_DEF))wake_nets.txt flow/gds.py
	@mkdir -p $(GDS_LOGS)
	@start=$$(date +%s); \
	KLAYOUT=$(KLAYOUT) $(PYTHON) flow/gds.py --def $(GDS_DEF) --output $@ --work $(GDS_WORK) \
	    > $(GDS_LOGS)/gds.log 2>&1 || { tail -30 $(GDS_LOGS)/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" | tee -a $(GDS_LOGS)/times.txt
	@grep -E "streamed|seal ring|clock nets|wake nets|density" $(GDS_LOGS)/gds.log

# ---- Checks ----------------------------------------------------------

check-tm2: $(GDS_FILE)
	$(PYTHON) flow/check_tm2.py $(GDS_FILE) --report $(FLOW_REPORTS)/check_tm2.rpt

# The check must find each of the four broken places and none of the
# five kept ones.
check-tm2-test:
	@$(PYTHON) tests/cases/tm2_cases.py --output $(TM2_CASES)
	@$(PYTHON) flow/check_tm2.py $(TM2_CASES)/tm2_broken.gds --report $(TM2_CASES)/tm2_broken.rpt; \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "TopMetal2 check gave $$status on the broken layout"; exit 1; fi; \
	places=$$(wc -l < $(TM2_CASES)/tm2_broken.rpt); \
	if [ $$places -ne 4 ]; then echo "TopMetal2 check found $$places places of 4"; exit 1; fi
	@$(PYTHON) flow/check_tm2.py $(TM2_CASES)/tm2_kept.gds \
	    || { echo "TopMetal2 check failed on the kept layout"; exit 1; }
	@echo "TopMetal2 check fails on all 4 broken places and passes the 5 kept cases"
