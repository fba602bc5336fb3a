# ------------------------------------------------------------------
# fill.mk    Metal fill in the timing, and the kit's stricter antenna deck
# ------------------------------------------------------------------

BUILD          ?= build
FLOW_BUILD     ?= $(BUILD)/flow
PYTHON         ?= python3
THREADS        ?= 4

# ---- Fill in timing ---------------------------------------------------
# The fill of flow/gds.py, read back from the GDS, as grounded special
# wires in a copy of the final layout; extracted as flow/extract.tcl
# does and timed in every mode at the slow and fast corners, one
# openroad session each, without and with fill. Fails when a slack
# with fill (for hold, also without) is below its limit.

FILL_WORK        ?= $(BUILD)/fill_timing
FILL_GDS         ?= $(FLOW_BUILD)/kws_chip.gds
FILL_DEF         ?= $(FLOW_BUILD)/final.def
FILL_MODES       ?= func bist shift capture
FILL_CORNERS     ?= slow fast
FILL_SETUP_LIMIT ?= 0.0
FILL_HOLD_LIMIT  ?= 0.0

# Setup endpoints judged apart, as an item of signoff/pending: set by
# the die for its grade
FILL_OPEN_ENDPOINTS ?=

# The clk period of the timing; the layout stays the die's own
FILL_CLK_PERIOD ?= $(CLK_PERIOD)

FILL_RUN = CLK_PERIOD=$(FILL_CLK_PERIOD) $(PYTHON) flow/fill_run.py --gds $(FILL_GDS) --def $(FILL_DEF) --work $(FILL_WORK) \
           --modes "$(FILL_MODES)" --corners "$(FILL_CORNERS)" --threads $(THREADS) \
           --open-endpoints "$(FILL_OPEN_ENDPOINTS)"

.PHONY: fill-timing fill-timing-100 fill-timing-test

fill-timing:
	@mkdir -p $(FILL_WORK)
	@start=$$(date +%s); \
	$(FILL_RUN) --setup-limit $(FILL_SETUP_LIMIT) --hold-limit $(FILL_HOLD_LIMIT); status=$$?; \
	echo "fill-timing $$(( $$(date +%s) - start )) s"; exit $$status

# The 100 MHz grade of a die laid out for a shorter period: functional
# use and memory test at 10 ns, every endpoint judged
fill-timing-100:
	@$(MAKE) --no-print-directory fill-timing FILL_CLK_PERIOD=10.0 FILL_WORK=$(BUILD)/fill_timing_100 \
	    FILL_MODES="func bist" FILL_OPEN_ENDPOINTS=

# The judgement must fail once its limits are tightened above the
# layout's own slack with fill (setup 1.0 ns, hold 0.5 ns here). It
# reuses the results of fill-timing where they are newer than their
# inputs, and makes them where not.
FILL_TEST_SETUP_LIMIT ?= 1.0
FILL_TEST_HOLD_LIMIT  ?= 0.5

fill-timing-test:
	@mkdir -p $(FILL_WORK)
	@if $(FILL_RUN) --reuse --report-name fill_timing_test.rpt --setup-limit $(FILL_TEST_SETUP_LIMIT) --hold-limit $(FILL_TEST_HOLD_LIMIT) \
	        > $(FILL_WORK)/fill_timing_test.log 2>&1; then \
	    tail -20 $(FILL_WORK)/fill_timing_test.log; \
	    echo "fill timing passed with tightened limits"; exit 1; fi
	@for side in setup hold; do \
	    grep -q "^FAIL  $$side " $(FILL_WORK)/fill_timing_test.log \
	        || { tail -20 $(FILL_WORK)/fill_timing_test.log; echo "fill timing missed tightened $$side"; exit 1; }; \
	done
	@grep "^FAIL" $(FILL_WORK)/fill_timing_test.log
	@echo "fill timing fails on tightened setup and hold limits"

# ---- Strict antenna deck ----------------------------------------------
# A run-time copy of the kit's antenna.drc (flow/antenna_strict.py) in
# which a diode, or a driver's diffusion, only counts on the layers up
# to the one that joins it to the gate, as 'signoff help closing' gives
# it; run on the final GDS with a pinned thread count. Ratios up to
# ANTENNA_STAND (220, against the rule's 200) may stand.

ANTENNA_GDS     ?= $(FLOW_BUILD)/kws_chip.gds
ANTENNA_WORK    ?= $(BUILD)/antenna
ANTENNA_THREADS ?= $(THREADS)
ANTENNA_STAND   ?= 220

.PHONY: antenna-strict

antenna-strict:
	@[ -f $(ANTENNA_GDS) ] || { echo "antenna-strict: no $(ANTENNA_GDS): run make gds"; exit 1; }
	@mkdir -p $(ANTENNA_WORK)
	@start=$$(date +%s); \
	$(PYTHON) flow/antenna_strict.py $(ANTENNA_GDS) kws_chip $(ANTENNA_WORK) $(ANTENNA_THREADS) \
	    > $(ANTENNA_WORK)/antenna.log 2>&1 || { tail -30 $(ANTENNA_WORK)/antenna.log; exit 1; }; \
	echo "antenna-strict $$(( $$(date +%s) - start )) s"
	$(PYTHON) flow/fill_antenna.py $(ANTENNA_WORK)/antenna.lyrdb --stand $(ANTENNA_STAND) \
	    --report $(ANTENNA_WORK)/antenna.rpt

# The strict copy must flag both antennas of flow/fill_antenna_cases.py,
# the bare one and the one whose driver only Metal2 joins; the kit's
# own deck flags the bare one only. A few seconds.
ANTENNA_CASES = $(ANTENNA_WORK)/tests
ANTENNA_KIT_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

.PHONY: antenna-strict-test

antenna-strict-test:
	@mkdir -p $(ANTENNA_CASES)/kit
	@$(PYTHON) flow/fill_antenna_cases.py $(ANTENNA_CASES)/antenna_cases.gds > /dev/null
	@$(PYTHON) flow/antenna_strict.py $(ANTENNA_CASES)/antenna_cases.gds antenna_cases $(ANTENNA_CASES)/strict 1 \
	    > $(ANTENNA_CASES)/strict.log 2>&1 || { tail -20 $(ANTENNA_CASES)/strict.log; exit 1; }
	@klayout -b -r $(ANTENNA_KIT_DECK) -rd input=$(abspath $(ANTENNA_CASES))/antenna_cases.gds \
	    -rd topcell=antenna_cases -rd report=$(abspath $(ANTENNA_CASES))/kit/antenna.lyrdb \
	    -rd log=$(abspath $(ANTENNA_CASES))/kit/deck.log -rd threads=1 \
	    > $(ANTENNA_CASES)/kit.log 2>&1 || { tail -20 $(ANTENNA_CASES)/kit.log; exit 1; }
	@if $(PYTHON) flow/fill_antenna.py $(ANTENNA_CASES)/strict/antenna.lyrdb --stand $(ANTENNA_STAND) \
	        > $(ANTENNA_CASES)/strict.rpt; then echo "strict antenna deck passed both antennas"; exit 1; fi
	@$(PYTHON) flow/fill_antenna.py $(ANTENNA_CASES)/kit/antenna.lyrdb --stand $(ANTENNA_STAND) \
	    > $(ANTENNA_CASES)/kit.rpt || true
	@grep -q "Ant.b_Metal1 .* at (300.72, 0.96)" $(ANTENNA_CASES)/strict.rpt \
	    || { echo "strict antenna deck missed the bare antenna"; exit 1; }
	@grep -q "Ant.b_Metal1 .* at (300.72, 20.96)" $(ANTENNA_CASES)/strict.rpt \
	    || { echo "strict antenna deck missed the antenna that Metal2 joins to its driver"; exit 1; }
	@grep -q "Ant.b_Metal1 .* at (300.72, 0.96)" $(ANTENNA_CASES)/kit.rpt \
	    || { echo "the kit's antenna deck missed the bare antenna"; exit 1; }
	@if grep -q "at (300.72, 20.96)" $(ANTENNA_CASES)/kit.rpt; then \
	    echo "the kit's antenna deck flags the Metal2 case too: the test no longer tells the decks apart"; exit 1; fi
	@echo "strict antenna deck flags both test antennas; the kit's deck only the bare one"
