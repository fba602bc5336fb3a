# ------------------------------------------------------------------
# unit.mk    Unit benches below the chip
# ------------------------------------------------------------------

UNIT_BUILD     ?= $(or $(BUILD),build)
UNIT_DIR       ?= $(UNIT_BUILD)/bench_v/unit
UNIT_RTL       ?= rtl
UNIT_TB        ?= tb
UNIT_SIM_FLAGS := -I. -I$(UNIT_TB) --seed 1
UNIT_SRAM      := $(UNIT_RTL)/kws_pkg.sv $(UNIT_TB)/kws_tb_pkg.sv $(UNIT_TB)/models/sg13g2_cells.v \
                  $(UNIT_RTL)/kws_clock_gate.sv \
                  $(UNIT_TB)/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv \
                  $(UNIT_TB)/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
                  $(UNIT_RTL)/kws_sram_1p1024x64.sv $(UNIT_RTL)/kws_sram_2p256x32.sv

UNIT_ENGINE    := $(UNIT_RTL)/mac_engine.sv
UNIT_ENGINE_TB := $(UNIT_TB)/unit/mac_engine_tb.sv

# name : files before the bench
UNIT_mac_engine_FILES    = $(UNIT_SRAM) $(UNIT_ENGINE)
UNIT_delta_encoder_FILES = $(UNIT_SRAM) $(UNIT_RTL)/delta_encoder.sv
UNIT_host_regs_FILES     = $(UNIT_TB)/models/sg13g2_cells.v $(UNIT_RTL)/kws_clock_gate.sv $(UNIT_RTL)/kws_metal_code.sv \
                           $(UNIT_RTL)/host_regs.sv

UNIT_BENCHES   := mac_engine delta_encoder host_regs

.PHONY: unit unit-test $(addprefix unit-,$(UNIT_BENCHES))

unit: $(addprefix unit-,$(UNIT_BENCHES))
	@echo "unit: all $(words $(UNIT_BENCHES)) benches passed"

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@mkdir -p $(UNIT_DIR)
	@$(SIM_RUN) $(UNIT_SIM_FLAGS) --top $*_tb $(UNIT_$*_FILES) $(UNIT_TB)/unit/$*_tb.sv > $(UNIT_DIR)/$*.log 2>&1 \
	    || { tail -20 $(UNIT_DIR)/$*.log; echo "unit: $* did not run"; exit 1; }
	@grep -h "^latency" $(UNIT_DIR)/$*.log || true
	@grep -q "^UNIT PASS" $(UNIT_DIR)/$*.log || { grep -h "UNIT ERROR" $(UNIT_DIR)/$*.log | head -20; \
	    echo "unit: $* failed"; exit 1; }
	@echo "unit: $* $$(grep -h 'checks, ' $(UNIT_DIR)/$*.log)"

# The scratch engine registers port B once more, so a delta reaches its
# first row 6 cycles after its pop. The bench must fail, and on the
# latency check.
unit-test: $(UNIT_ENGINE) $(UNIT_SRAM) $(UNIT_ENGINE_TB)
	@mkdir -p $(UNIT_DIR)/late
	sed -e 's/^  assign acc_b_men  = sum_write;/  logic late_men;\n  always_ff @(posedge clk) late_men <= sum_write;\n  assign acc_b_men  = late_men;/' \
	    -e 's/^  assign acc_b_addr = sum_row;/  logic [7:0] late_row;\n  always_ff @(posedge clk) late_row <= sum_row;\n  assign acc_b_addr = late_row;/' \
	    -e 's/^  assign acc_b_din  = sum_data;/  logic [ROW_BITS-1:0] late_data;\n  always_ff @(posedge clk) late_data <= sum_data;\n  assign acc_b_din  = late_data;/' \
	    $(UNIT_ENGINE) > $(UNIT_DIR)/late/mac_engine.sv
	@test "$$(grep -c '^  always_ff @(posedge clk) late_' $(UNIT_DIR)/late/mac_engine.sv)" = 3 \
	    || { echo "unit-test: the extra register was not placed"; exit 1; }
	@$(SIM_RUN) $(UNIT_SIM_FLAGS) --top mac_engine_tb $(UNIT_SRAM) $(UNIT_DIR)/late/mac_engine.sv $(UNIT_ENGINE_TB) \
	    > $(UNIT_DIR)/late/mac_engine.log 2>&1 || true
	@if grep -q "^UNIT PASS" $(UNIT_DIR)/late/mac_engine.log; then \
	    echo "unit-test: the bench passed an engine with an extra register"; exit 1; fi
	@grep -q "pop-to-write latency 6 cycles, specified 5" $(UNIT_DIR)/late/mac_engine.log \
	    || { tail -5 $(UNIT_DIR)/late/mac_engine.log; echo "unit-test: failed, but not on the latency"; exit 1; }
	@grep -h "pop-to-write latency" $(UNIT_DIR)/late/mac_engine.log | head -5 | cut -c1-100
	@echo "unit-test: the engine bench fails on the late engine in every layer"
