# ------------------------------------------------------------------
# write_edges.mk    Clk edge of wake falls after WAKE writes
# ------------------------------------------------------------------

WRITE_EDGES_DIR     ?= $(or $(BUILD),build)/write_edges
WRITE_EDGES_RTL     ?= rtl
WRITE_EDGES_TB      ?= tb
WRITE_EDGES_DESIGN  ?= $(or $(DESIGN),design.json)
WRITE_EDGES_PYTHON  ?= $(or $(PYTHON),python3)
WRITE_EDGES_PERIODS ?= 10 9.09
WRITE_EDGES_SEED    ?= 1
WRITE_EDGES_TIMEOUT ?= 600
WRITE_EDGES_PROBE   := tests/write_edges/write_edge_probe.sv
WRITE_EDGES_SCRIPT  := tests/write_edges/write_edges.py

# Every bench run of the design, in the four-state simulator on the RTL
WRITE_EDGES_MODELS   = $(WRITE_EDGES_TB)/kws_tb_pkg.sv $(WRITE_EDGES_TB)/models/sg13g2_cells.v \
                       $(WRITE_EDGES_TB)/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv \
                       $(WRITE_EDGES_TB)/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
WRITE_EDGES_SIM      = $(SIM_RUN) -I. -I$(WRITE_EDGES_TB) --timescale 1ns/1ps --threads $(THREADS) \
                       --seed $(WRITE_EDGES_SEED) $(addprefix +define+,$(RTL_DEFINES)) --top kws_tb

# $(1) RTL folder, $(2) work folder, $(3) further options
write_edges_run = $(WRITE_EDGES_PYTHON) $(WRITE_EDGES_SCRIPT) --simulator "$(WRITE_EDGES_SIM)" --work $(2) \
                  --periods "$(WRITE_EDGES_PERIODS)" --timeout $(WRITE_EDGES_TIMEOUT) $(3) \
                  $(WRITE_EDGES_MODELS) $(patsubst rtl/%,$(1)/%,$(RTL_FILES)) $(WRITE_EDGES_TB)/kws_tb.sv \
                  $(WRITE_EDGES_PROBE)

.PHONY: write-edges write-edges-test

write-edges:
	@mkdir -p $(WRITE_EDGES_DIR)
	@$(call write_edges_run,$(WRITE_EDGES_RTL),$(WRITE_EDGES_DIR),--design $(WRITE_EDGES_DESIGN)) \
	    > $(WRITE_EDGES_DIR)/write_edges.log 2>&1; status=$$?; \
	sed -n '/^Wake\[0\] fall/,$$p' $(WRITE_EDGES_DIR)/write_edges.log; \
	if [ $$status -ne 0 ]; then tail -5 $(WRITE_EDGES_DIR)/write_edges.log; \
	    echo "write-edges: failed, report $(WRITE_EDGES_DIR)/report.txt"; exit 1; fi

# ---- Negative run ---------------------------------------------------
# Two clk flops are placed in a copy of the SPI target ahead of the byte
# synchronizer, so that every byte, and with it every write, reaches the
# CLK domain two cycles late and wake[0] falls on edge 6. The run must
# fail on that outcome at both periods. The bench's own latency check
# fails as well, which is expected.

WRITE_EDGES_LATE     = $(WRITE_EDGES_DIR)/late
WRITE_EDGES_AT       = /^  logic byte_event;$$/a
WRITE_EDGES_LATE_SED = -e "s/^    \.d     (rx_toggle),$$/    .d     (rx_toggle_late),/" \
                       -e "$(WRITE_EDGES_AT)\  logic [1:0] rx_toggle_delay;" \
                       -e "$(WRITE_EDGES_AT)\  logic       rx_toggle_late;" \
                       -e "$(WRITE_EDGES_AT)\  always_ff @(posedge clk or negedge rst_n)" \
                       -e "$(WRITE_EDGES_AT)\    if (!rst_n)" \
                       -e "$(WRITE_EDGES_AT)\      rx_toggle_delay <= 2'b00;" \
                       -e "$(WRITE_EDGES_AT)\    else" \
                       -e "$(WRITE_EDGES_AT)\      rx_toggle_delay <= {rx_toggle_delay[0], rx_toggle};" \
                       -e "$(WRITE_EDGES_AT)\  assign rx_toggle_late = rx_toggle_delay[1];"

write-edges-test:
	@rm -rf $(WRITE_EDGES_LATE) && mkdir -p $(WRITE_EDGES_LATE)/rtl
	@cp $(patsubst rtl/%,$(WRITE_EDGES_RTL)/%,$(RTL_FILES)) $(WRITE_EDGES_LATE)/rtl/
	sed $(WRITE_EDGES_LATE_SED) $(WRITE_EDGES_RTL)/spi_slave.sv > $(WRITE_EDGES_LATE)/rtl/spi_slave.sv
	@test "$$(grep -c 'rx_toggle_late\|rx_toggle_delay' $(WRITE_EDGES_LATE)/rtl/spi_slave.sv)" = 6 \
	    || { echo "write-edges-test: the two flops were not placed"; exit 1; }
	@$(call write_edges_run,$(WRITE_EDGES_LATE)/rtl,$(WRITE_EDGES_LATE),--runs "confirm missed") \
	    > $(WRITE_EDGES_LATE)/write_edges.log 2>&1; status=$$?; \
	grep -h "^  \(outcome\|.*: sweep\|.*: missed\)" $(WRITE_EDGES_LATE)/report.txt | cut -c1-150; \
	if [ $$status -ne 1 ]; then echo "write-edges-test: the late run ended with status $$status, not 1"; exit 1; fi; \
	for period in $(WRITE_EDGES_PERIODS); do \
	    grep -q "^  outcome edge 6 counted [0-9]* times at $$period ns" $(WRITE_EDGES_LATE)/report.txt \
	        || { echo "write-edges-test: no fall on edge 6 counted at $$period ns"; exit 1; }; \
	done; \
	echo "write-edges-test: the late write path fails on edge 6 at every period ($(WRITE_EDGES_PERIODS) ns), as it must"
