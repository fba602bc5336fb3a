# ------------------------------------------------------------------
# gating.mk    Idle clock gate check on the RTL
# ------------------------------------------------------------------

GATING_DIR       ?= $(or $(BUILD),build)/gating
GATING_RTL       ?= rtl
GATING_TB        ?= tb
GATING_BENCH     := tests/gating/idle_gates_tb.sv
GATING_MODELS    := $(GATING_TB)/kws_tb_pkg.sv $(GATING_TB)/models/sg13g2_cells.v \
                    $(GATING_TB)/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv \
                    $(GATING_TB)/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
GATING_SIM_FLAGS  = -I. -I$(GATING_TB) --timescale 1ns/1ps --seed 1 --threads $(THREADS)

# Gates in the table of the specification, section 5.1. A run on the
# release 1.0 RTL gives 10 (staging and activation groups).
GATING_MIN_GATES ?= 34

# $(1) RTL folder, $(2) log
gating_files = $(GATING_MODELS) $(patsubst rtl/%,$(1)/%,$(RTL_FILES)) $(GATING_BENCH)
gating_sim   = $(SIM_RUN) $(GATING_SIM_FLAGS) --top idle_gates_tb $(call gating_files,$(1)) \
               +min_gates=$(GATING_MIN_GATES) > $(2) 2>&1

.PHONY: gate-idle gate-idle-test

COMMA := ,

# The run passes only on its own pass line and a clean exit
gate-idle:
	@mkdir -p $(GATING_DIR)
	@$(call gating_sim,$(GATING_RTL),$(GATING_DIR)/idle.log); status=$$?; \
	grep -E "^(window |[0-9]+ clock gates|[0-9]+ idle windows)" $(GATING_DIR)/idle.log; \
	if ! grep -q "^GATING " $(GATING_DIR)/idle.log; then \
	    tail -20 $(GATING_DIR)/idle.log; echo "gate-idle: the bench did not run (exit $$status)"; exit 1; fi; \
	grep -h "^GATING ERROR" $(GATING_DIR)/idle.log | head -20; \
	grep -h "^GATING \(PASS\|FAIL\)" $(GATING_DIR)/idle.log; \
	test $$status -eq 0 && grep -q "^GATING PASS" $(GATING_DIR)/idle.log \
	    || { echo "gate-idle: failed, log $(GATING_DIR)/idle.log"; exit 1; }

# A mutant run on a copy of the RTL, which must fail on the named thing
# $(1) name, $(2) file, $(3) sed script, $(4) what the mutant breaks,
# $(5) pattern of the GATING FAIL line
define gating_mutant
	@rm -rf $(GATING_DIR)/$(1) && mkdir -p $(GATING_DIR)/$(1)/rtl
	@cp $(patsubst rtl/%,$(GATING_RTL)/%,$(RTL_FILES)) $(GATING_DIR)/$(1)/rtl/
	sed -e '$(3)' $(GATING_RTL)/$(2) > $(GATING_DIR)/$(1)/rtl/$(2)
	@cmp -s $(GATING_RTL)/$(2) $(GATING_DIR)/$(1)/rtl/$(2) \
	    && { echo "gate-idle-test: the $(1) mutation was not placed"; exit 1; } || true
	@$(call gating_sim,$(GATING_DIR)/$(1)/rtl,$(GATING_DIR)/$(1)/idle.log); status=$$?; \
	if ! grep -q "^GATING " $(GATING_DIR)/$(1)/idle.log; then \
	    tail -20 $(GATING_DIR)/$(1)/idle.log; echo "gate-idle-test: $(1): the bench did not run (exit $$status)"; exit 1; fi; \
	if [ $$status -eq 0 ] || grep -q "^GATING PASS" $(GATING_DIR)/$(1)/idle.log; then \
	    echo "gate-idle-test: $(1): the bench passed $(strip $(4))"; exit 1; fi; \
	grep -q "^GATING FAIL .*$(5)" $(GATING_DIR)/$(1)/idle.log \
	    || { grep -h "^GATING" $(GATING_DIR)/$(1)/idle.log | head -10 | cut -c1-160; \
	         echo "gate-idle-test: $(1): failed, but not on $(strip $(4))"; exit 1; }; \
	grep -h "^GATING FAIL" $(GATING_DIR)/$(1)/idle.log | cut -c1-160; \
	echo "gate-idle-test: $(1): the bench fails on $(strip $(4))"
endef

# The encoder's gate loses its history enable term, so the enable
# register of the history port stays at 1 behind the closed gate. The
# sequencer's stream gate loses the settings mark, so a threshold or
# accumulator write no longer marks the layers for a full compare. The
# access flag of the two-port macros is held at 1, so their read
# registers stay clocked, which costs power alone and which the chip
# bench's mutants cannot see.
gate-idle-test:
	$(call gating_mutant,bad,delta_encoder.sv,/assign encoder_enable/$(COMMA)/;/s/ || hist_men\b//,\
	    an encoder gate without the history enable,u_core\.u_hist\.u_mem A_MEN)
	$(call gating_mutant,bad_marks,sequencer.sv,/kws_clock_gate u_gate/$(COMMA)/gclk/s/ || mark_all\b//,\
	    a stream gate without the settings mark,marks of stream 0)
	$(call gating_mutant,bad_access,kws_sram_2p256x32.sv,s/access <= a_men ||/access <= 1 ||/,\
	    a read gate held open,u_core\.u_acc0\.u_gate)
