# ------------------------------------------------------------------
# eco2_sources.mk    Patched sources and function checks of ECO 2
# ------------------------------------------------------------------

# rtl/, tb/, model/ and tests/cases/ stay as frozen for release 2.0. The
# changes of release 2.1 are patches in eco/, applied to copies in
# ECO_BUILD. flow/eco.mk leaves ECO_CONFIG set but empty, so its default
# is given with $(or).
ECO_BUILD   ?= build/eco2
ECO_CONFIG  := $(or $(ECO_CONFIG),signoff/kws_chip_eco2.toml)
ECO_PATCH    = patch -d $(ECO_BUILD) -p1 --no-backup-if-mismatch -s
ECO_SOURCES := $(shell find tb model -type f -not -path '*/__pycache__/*')

.PHONY: eco-rtl eco-test-model eco-unit eco-function

eco-rtl: $(ECO_BUILD)/sources.stamp

# ---- Patched copies -------------------------------------------------

# The RTL is copied alone, so that a bench or model change leaves the
# patched RTL, and with it the ECO's synthesis, as they are.
$(ECO_BUILD)/rtl.stamp: eco/rtl.patch $(RTL_FILES)
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/
	$(ECO_PATCH) < eco/rtl.patch
	touch $@

$(addprefix $(ECO_BUILD)/,$(RTL_FILES)): $(ECO_BUILD)/rtl.stamp ;

# The patched model writes the case files into the copy's tests/cases,
# where the patched bench reads them.
$(ECO_BUILD)/sources.stamp: $(ECO_BUILD)/rtl.stamp eco/tb.patch eco/model.patch $(ECO_SOURCES)
	rm -rf $(ECO_BUILD)/tb $(ECO_BUILD)/model $(ECO_BUILD)/tests
	mkdir -p $(ECO_BUILD)/tests/cases
	cp -r tb model $(ECO_BUILD)/
	$(ECO_PATCH) < eco/tb.patch
	$(ECO_PATCH) < eco/model.patch
	$(PYTHON) $(ECO_BUILD)/model/gen_cases.py
	touch $@

# ---- Checks ---------------------------------------------------------

eco-test-model: $(ECO_BUILD)/sources.stamp
	$(PYTHON) $(ECO_BUILD)/model/test_model.py

eco-unit: $(ECO_BUILD)/sources.stamp
	$(MAKE) --no-print-directory unit UNIT_BUILD=$(ECO_BUILD) UNIT_RTL=$(ECO_BUILD)/rtl UNIT_TB=$(ECO_BUILD)/tb

# Function group of sign-off on the patched RTL and bench
eco-function: $(ECO_BUILD)/sources.stamp
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/eco2_function
