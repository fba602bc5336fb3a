# ------------------------------------------------------------------
# gatesim.mk    Gate-level memory test, fault and scan shift runs
# ------------------------------------------------------------------

GATESIM_NETLIST ?= $(or $(FLOW_BUILD),$(BUILD)/flow)/final.v
GATESIM_CHAINS  ?= $(dir $(GATESIM_NETLIST))scan_chains.txt
GATESIM_DIR     ?= $(or $(BUILD),build)/gatesim
GATESIM_SEED    ?= 1
GATESIM_TIMEOUT ?= 1800
GATESIM_CUT     ?= 2:35
GATESIM_PYTHON  ?= $(or $(PYTHON),python3)
GATESIM_CONFIG  ?= $(CONFIG)
GATESIM_TB_DIR  ?= tb

# The die's grade: the memory test runs at its clk period
GATESIM_PERIOD  ?= $(or $(CLK_PERIOD),10.0)

# The SRAM models include tb/kws_tb_pkg.sv behind an include guard. A
# patched bench names its own copy here, so that it is read first and
# the guard keeps the unpatched one out.
GATESIM_PACKAGE ?=

# The fault runs, one word each (spaces as commas), as sign-off lists them
GATESIM_FAULTS := $(shell $(GATESIM_PYTHON) -c "import tomllib; \
    c = tomllib.load(open('$(GATESIM_CONFIG)', 'rb')); \
    print(' '.join(p.replace(' ', ',') for b in c.get('extra_bench', []) \
                   if b['top'] == 'kws_bist_fault_tb' for p in b['plusargs']))")

# The benches run in the four-state simulator from X, with the kit's
# cell models without their timing, and the project's SRAM models.
GATESIM_KIT    = $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATESIM_MODELS = $(GATESIM_PACKAGE) $(GATESIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(GATESIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(GATESIM_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                 $(GATESIM_TB_DIR)/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv \
                 $(GATESIM_TB_DIR)/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
GATESIM_SCAN_SIM = $(SIM_RUN) --top scan_shift_tb -I {include} --threads $(THREADS) -nospecify
GATESIM_NETLIST_LOGIC = $(GATESIM_DIR)/netlist/logic_netlist.v
GATESIM_SIM    = $(SIM_RUN) -I. -I$(GATESIM_TB_DIR) --timescale 1ns/1ps -nospecify --threads $(THREADS) --seed $(GATESIM_SEED) \
                 $(addprefix +define+,$(RTL_DEFINES))

# A run: time-out, log, wall time, then the verdict of its log
# $(1) name, $(2) bench top and files, $(3) plusargs, $(4) options of the verdict
define gatesim_run
	@start=$$(date +%s); \
	timeout $(GATESIM_TIMEOUT) $(GATESIM_SIM) $(GATESIM_MODELS) $(GATESIM_NETLIST_LOGIC) $(2) $(3) +period_ns=$(GATESIM_PERIOD) \
	    > $(GATESIM_DIR)/$(1).log 2>&1; status=$$?; \
	echo "wall $$(( $$(date +%s) - start )) s" >> $(GATESIM_DIR)/$(1).log; \
	$(GATESIM_PYTHON) tests/scan/gate_verdict.py $(GATESIM_DIR)/$(1).log --status $$status --name $(1) $(4) \
	    && echo "  wall $$(( $$(date +%s) - start )) s" \
	    || { echo "  log: $(GATESIM_DIR)/$(1).log"; tail -5 $(GATESIM_DIR)/$(1).log; exit 1; }
endef

.PHONY: gatesim gatesim-bist gatesim-fault gatesim-scan scan-shift-test gatesim-clean FORCE

gatesim: gatesim-bist gatesim-fault gatesim-scan scan-shift-test
	@echo "gatesim: memory test, $(words $(GATESIM_FAULTS)) fault runs, scan flush and random, cut chain: all passed on $(GATESIM_NETLIST)"

# ---- Netlist and cell models ------------------------------------------

# Rebuilt when another netlist is named
$(GATESIM_DIR)/netlist.path: FORCE
	@mkdir -p $(GATESIM_DIR)
	@echo "$(abspath $(GATESIM_NETLIST))" | cmp -s - $@ || echo "$(abspath $(GATESIM_NETLIST))" > $@

$(GATESIM_DIR)/netlist/gate_cells.v: $(GATESIM_NETLIST) $(GATESIM_DIR)/netlist.path tests/scan/gate_models.py tests/scan/scan_cells.v
	$(GATESIM_PYTHON) tests/scan/gate_models.py --netlist $(GATESIM_NETLIST) --work $(GATESIM_DIR)/netlist

$(GATESIM_DIR)/netlist/logic_netlist.v: $(GATESIM_DIR)/netlist/gate_cells.v ;

# ---- Runs -------------------------------------------------------------

GATESIM_TB       = $(addprefix $(GATESIM_TB_DIR)/,kws_tb_pkg.sv kws_tb.sv kws_tb_host.svh)
GATESIM_FAULT_TB = $(addprefix $(GATESIM_TB_DIR)/,kws_tb_pkg.sv kws_bist_fault_tb.sv kws_tb_host.svh)

gatesim-bist: $(GATESIM_NETLIST_LOGIC) $(GATESIM_TB)
	@mkdir -p $(GATESIM_DIR)
	$(call gatesim_run,bist,--top kws_tb $(GATESIM_TB_DIR)/kws_tb_pkg.sv $(GATESIM_TB_DIR)/kws_tb.sv,+test=bist,--bist-limit 12000)

comma := ,
GATESIM_FAULT_MACROS = $(foreach args,$(GATESIM_FAULTS),$(word 2,$(subst =, ,$(word 1,$(subst $(comma), ,$(args))))))

gatesim-fault: $(addprefix gatesim-fault-,$(GATESIM_FAULT_MACROS))
	@test -n "$(GATESIM_FAULTS)" || { echo "gatesim-fault: no kws_bist_fault_tb plusargs in $(GATESIM_CONFIG)"; exit 1; }

gatesim-fault-%: $(GATESIM_NETLIST_LOGIC) $(GATESIM_FAULT_TB)
	@mkdir -p $(GATESIM_DIR)
	$(call gatesim_run,fault_$*,--top kws_bist_fault_tb $(GATESIM_TB_DIR)/kws_tb_pkg.sv $(GATESIM_TB_DIR)/kws_bist_fault_tb.sv,$(subst $(comma), ,$(filter +sram_fault=$*$(comma)%,$(GATESIM_FAULTS))),--fault "$(subst $(comma), ,$(filter +sram_fault=$*$(comma)%,$(GATESIM_FAULTS)))")

# Flush pattern and random pattern through all eight chains
gatesim-scan: $(GATESIM_NETLIST) $(GATESIM_CHAINS)
	@for pattern in flush random; do \
	    start=$$(date +%s); \
	    timeout $(GATESIM_TIMEOUT) $(GATESIM_PYTHON) tests/scan/scan_shift.py --simulator "$(GATESIM_SCAN_SIM)" --pattern $$pattern --seed $(GATESIM_SEED) \
	        --netlist $(GATESIM_NETLIST) --chains $(GATESIM_CHAINS) --work $(GATESIM_DIR)/scan_$$pattern \
	        > $(GATESIM_DIR)/scan_$$pattern.log 2>&1; status=$$?; \
	    echo "wall $$(( $$(date +%s) - start )) s" >> $(GATESIM_DIR)/scan_$$pattern.log; \
	    tail -11 $(GATESIM_DIR)/scan_$$pattern.log; \
	    test $$status -eq 0 && grep -q "^scan shift: 8 passed, 0 failed" $(GATESIM_DIR)/scan_$$pattern.log \
	        || { echo "gatesim-scan: $$pattern pattern failed (status $$status), see $(GATESIM_DIR)/scan_$$pattern.log"; exit 1; }; \
	done

# Negative run: with the scan input of one flop tied to 0 the shift must
# fail, on the cut chain and no other
scan-shift-test: $(GATESIM_NETLIST) $(GATESIM_CHAINS)
	@chain=$(word 1,$(subst :, ,$(GATESIM_CUT))); start=$$(date +%s); \
	timeout $(GATESIM_TIMEOUT) $(GATESIM_PYTHON) tests/scan/scan_shift.py --simulator "$(GATESIM_SCAN_SIM)" --pattern flush --cut $(GATESIM_CUT) \
	    --netlist $(GATESIM_NETLIST) --chains $(GATESIM_CHAINS) --work $(GATESIM_DIR)/scan_cut \
	    > $(GATESIM_DIR)/scan_cut.log 2>&1; status=$$?; \
	echo "wall $$(( $$(date +%s) - start )) s" >> $(GATESIM_DIR)/scan_cut.log; \
	tail -12 $(GATESIM_DIR)/scan_cut.log; \
	if [ $$status -ne 1 ]; then echo "scan-shift-test: the cut run ended with status $$status, not 1"; exit 1; fi; \
	grep -q "^scan shift: 7 passed, 1 failed" $(GATESIM_DIR)/scan_cut.log \
	    && grep -Eq "^ +$$chain .* FAIL$$" $(GATESIM_DIR)/scan_cut.log \
	    || { echo "scan-shift-test: the cut of $(GATESIM_CUT) was not caught on chain $$chain alone"; exit 1; }; \
	echo "scan-shift-test: the cut of $(GATESIM_CUT) fails chain $$chain alone, as it must"

gatesim-clean:
	rm -rf $(GATESIM_DIR)

FORCE:
