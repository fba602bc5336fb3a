# ------------------------------------------------------------------
# proofs.mk    Formal proofs of the equivalent mutants
# ------------------------------------------------------------------

PROOF_DIR ?= $(or $(BUILD),build)/proofs
SBY       ?= sby

.PHONY: proofs proof-sources

# A copy of one RTL file with its module renamed and one line changed
# $(1) copy, $(2) file, $(3) module, $(4) sed script of the change
define proof_mutant
	@rm -rf $(PROOF_DIR)/src/$(1) && mkdir -p $(PROOF_DIR)/src/$(1)
	@sed -e 's/^module $(3)\b/module $(3)_mutant/' -e '$(4)' rtl/$(2) > $(PROOF_DIR)/src/$(1)/$(3)_mutant.sv
	@test "$$(diff rtl/$(2) $(PROOF_DIR)/src/$(1)/$(3)_mutant.sv | grep -c '^>')" -eq 2 \
	    || { echo "proofs: the change of $(1) was not placed in $(2)"; exit 1; }
	@diff rtl/$(2) $(PROOF_DIR)/src/$(1)/$(3)_mutant.sv | grep '^>' | tail -1 | sed 's/^> */proofs: $(1): /'
endef

# One task of a proof. The run passes only when the task ends as its
# expect option says: PASS for a proof, FAIL for a negative case.
# $(1) proof, $(2) task
define proof_run
	@PROOF_MUTANTS=$(abspath $(PROOF_DIR)/src) $(SBY) -f -d $(PROOF_DIR)/$(1)_$(2) tests/proofs/$(1).sby $(2) \
	    > $(PROOF_DIR)/$(1)_$(2).log 2>&1; status=$$?; \
	grep -h "summary: \(engine_0\|successful\|  failed\)" $(PROOF_DIR)/$(1)_$(2).log | sed 's/^.*summary: /    /' | head -4; \
	result=$$(cut -d" " -f1 $(PROOF_DIR)/$(1)_$(2)/status 2>/dev/null || echo "no status"); \
	if [ $$status -ne 0 ]; then \
	    tail -5 $(PROOF_DIR)/$(1)_$(2).log; \
	    echo "proofs: $(1) $(2) ended $$result (exit $$status), log $(PROOF_DIR)/$(1)_$(2).log"; exit 1; fi; \
	echo "proofs: $(1) $(2) ended $$result as expected"
endef

# Survivors of the sign-off mutants that change no port: the access flag
# of a two-port macro held at 1, the near_write term of the engine's
# gate enable stuck at 0, and the engine answering host accumulator
# writes. The broken copies drop a term that must show at the outputs;
# the negative case of host_write narrows the request spacing instead.
proof-sources:
	$(call proof_mutant,access_flag,kws_sram_2p256x32.sv,kws_sram_2p256x32,s/|| bist_a_ren || bist_b_wen;/|| bist_a_ren || 1;/)
	$(call proof_mutant,access_flag_broken,kws_sram_2p256x32.sv,kws_sram_2p256x32,s/access <= a_men || b_men ||/access <= b_men ||/)
	$(call proof_mutant,near_write,mac_engine.sv,mac_engine,s/|| sum_write || near_write || host_rsp_valid/|| sum_write || host_rsp_valid/)
	$(call proof_mutant,near_write_broken,mac_engine.sv,mac_engine,s/assign engine_enable = host_req || /assign engine_enable = /)
	$(call proof_mutant,host_write,mac_engine.sv,mac_engine,s/(sum_kind == BEAT_HOST_ACC) && !sum_we;/(sum_kind == BEAT_HOST_ACC);/)

proofs: proof-sources
	$(call proof_run,access_flag,proof)
	$(call proof_run,access_flag,broken)
	$(call proof_run,near_write,broken)
	$(call proof_run,near_write,proof)
	$(call proof_run,host_write,close)
	$(call proof_run,host_write,proof)
	@echo "proofs: 3 proofs and 3 negative cases ended as expected"
