# ------------------------------------------------------------------
# kws_chip_110.limits.toml    Neman-KWS 110 MHz grade limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 60000                    # ceiling, twice the planned 30,000

# ---- Corners ------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# ---- Memories -----------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"   # four weight banks, one history

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"    # six accumulator slices

# ---- Power, routing, decks ----------------------------------------

[limits]
ir_drop_pct = 1.6                # 2% at 1.25 times the heaviest workload

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ---- Clocks -------------------------------------------------------

# The 110 MHz grade of the L-shaped die: the chip's limits with CLK at
# 9.09 ns in functional use and memory test, and crossings bounded to
# one CLK period. Scan, SPI and JTAG keep their clocks and budgets.

[timing]
max_delay_ns = 9.09

[[timing.clock]]
name           = ["clk"]
modes          = ["func", "bist"]
period_ns      = 9.09
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["sck"]
modes          = ["func", "bist", "shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = ["tck"]
modes          = ["func", "bist", "shift", "capture"]
period_ns      = 100.0
uncertainty_ns = [0.05, 0.3]

# ---- Ports --------------------------------------------------------
# SPI and JTAG budgets count from the falling edge of their clock
# (-clock_fall), wake and scan budgets from the rising edge of CLK.

[[timing.port]]
name     = ["spi_mosi", "spi_cs_n"]
modes    = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 18.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = ["spi_miso"]
modes     = ["func", "bist", "shift", "capture"]
output_ns = [0.0, 25.0]          # valid 15 ns after the falling edge
load_ff   = 10000.0

[[timing.port]]
name     = ["jtag_tms", "jtag_tdi"]
modes    = ["func", "bist", "shift", "capture"]
input_ns = [0.0, 40.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = ["jtag_tdo"]
modes     = ["func", "bist", "shift", "capture"]
output_ns = [0.0, 50.0]
load_ff   = 5000.0

[[timing.port]]
name      = ["wake"]
modes     = ["func", "bist", "shift", "capture"]
output_ns = [0.0, 4.0]
load_ff   = 5000.0

[[timing.port]]
name     = ["scan_in", "scan_en"]
modes    = ["shift", "capture"]
input_ns = [0.0, 16.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = ["scan_out"]
modes     = ["shift", "capture"]
output_ns = [0.0, 20.0]
load_ff   = 5000.0

[[timing.port]]
name    = ["*"]
modes   = ["func", "bist", "shift", "capture"]
driver  = "sg13g2_buf_4"
load_ff = 5000.0

# ---- Throughput ---------------------------------------------------

[[goal]]
figure = "bench_column_cycles"   # FIGURE column_cycles, sustained workload
max    = 6.0                     # 48 outputs over eight lanes

# ---- Outline ------------------------------------------------------
# 53% utilization over the L-shaped core at placement: 1.897 mm2 of
# macros and about 0.78 mm2 of placed cells over 5.05 mm2 of core, a
# 370 um pad-ring margin all round, rounded up to the site grid.

[[goal]]
figure = "die_area_um2"
max    = 9.78e6
