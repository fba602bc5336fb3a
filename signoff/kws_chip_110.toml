# ------------------------------------------------------------------
# kws_chip_110.toml    Neman-KWS 110 MHz grade sign-off configuration
# ------------------------------------------------------------------

include        = "signoff/kws_chip_110.limits.toml"
design         = "design_110.json"      # design.json with the grade's clk period
related_clocks = [["clk", "sck"]]        # in phase in scan shift and capture

# A large die: every tool gets twice its time
patience       = 2

# Runs on a copy of the build give -D synth_dir=... -D flow_dir=...
[vars]
synth_dir = "build/synth"
flow_dir  = "build/flow"

[files]
synth = "$synth_dir/kws_chip.v"
def   = "$flow_dir/final.def"
gds   = "$flow_dir/kws_chip.gds"

# ---- Views --------------------------------------------------------
# Sign-off adds the kit's pad and bond pad LEFs to a DEF only in an
# early run, so the final DEF's views are listed here, the kit's own
# technology and cell LEFs first.

[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# ---- Modes --------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "9.09" }

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]
vars = { CLK_PERIOD = "9.09" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CLK_PERIOD = "9.09" }

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
vars = { CLK_PERIOD = "9.09" }

# ---- Pad views ----------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---- Power --------------------------------------------------------

# The memory test of all eleven macros draws the most of the three
# workloads (dense traffic, memory test, scan shift) and gives the
# largest drop; flow/ir_report.py judges all three at 1.25 times their
# current. Sources: where each core supply pad's pin meets its
# connection to the ring (u_pad_vdd_0 to 5, u_pad_vss_0 to 5), as
# flow/ir_drop.tcl finds them, one point on each of the connection's
# two strips.
# The window is the memory test itself, between two FIGURE lines of the
# run, and leaves out the set-up, the host traffic and the idle time
# around it.
[power]
workload    = "test=bist"
from_ns     = "bist_window_start_ns"
to_ns       = "bist_window_end_ns"
mode        = "bist"
corner      = "typ_1p20V_25C"
sources.VDD = [["TopMetal2", 887.5, 2633.5], ["TopMetal2", 920.5, 2633.5], ["TopMetal2", 2223.5, 2633.5], ["TopMetal2", 2256.5, 2633.5], ["TopMetal2", 318.5, 2499.5], ["TopMetal2", 318.5, 2532.5], ["TopMetal2", 2153.5, 318.5], ["TopMetal2", 2186.5, 318.5], ["TopMetal2", 2993.5, 1320.5], ["TopMetal2", 2993.5, 1353.5], ["TopMetal2", 2993.5, 2060.5], ["TopMetal2", 2993.5, 2093.5]]
sources.VSS = [["TopMetal1", 1555.5, 2633.5], ["TopMetal1", 1588.5, 2633.5], ["TopMetal1", 2891.5, 2633.5], ["TopMetal1", 2924.5, 2633.5], ["TopMetal1", 318.5, 418.5], ["TopMetal1", 318.5, 451.5], ["TopMetal1", 2243.5, 318.5], ["TopMetal1", 2276.5, 318.5], ["TopMetal1", 2993.5, 1690.5], ["TopMetal1", 2993.5, 1723.5], ["TopMetal1", 2993.5, 2430.5], ["TopMetal1", 2993.5, 2463.5]]

# ---- Port registers and pads --------------------------------------

[[timing.offset]]
name   = ["u_core*u_wake*wake[*"]
reason = "The wake budget leaves 4.79 ns from the CLK pin at 9.09 ns (9.09 - 4 - 0.3), and the 16 mA pad takes about 3.6 ns at 5 pF, so the wake registers must be clocked as early as the way to the north pads allows. That is earlier than the window around the mean arrival, so they take their own early branch of the clock tree."

[[timing.macro_pin]]
name   = ["u_pad_spi_miso/pad", "u_pad_wake_*/pad", "u_pad_jtag_tdo/pad", "u_pad_scan_out_*/pad"]
reason = "The board loads of 5 and 10 pF lie above the output pads' Liberty limits of 0.66 to 2.2 pF, while their delay tables reach 10 to 30 pF."

# ---- Crossings ----------------------------------------------------

# Resets

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["capture"]
reason = "In test mode rst_n drives every reset directly, and the tester changes it only while the clocks are stopped."

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core*u_reset_sync*"]
modes  = ["func", "bist"]
reason = "The chip reset is released to the CLK domain through a two-stage synchronizer."

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core*u_spi*", "u_core*u_tap*"]
modes  = ["func", "bist"]
reason = "The chip reset clears the SCK domain and the TAP-side memory test request directly. A release while SCK runs can upset only the transaction in progress, whose bytes the CLK side ignores, since no byte of it is marked as the first of a transaction. The TCK-side registers that rst_n clears take their reset value as the next value unless a memory test is requested in that TCK cycle, and no test is requested while the chip leaves reset."

[[crossing]]
scheme = "other"
from   = ["jtag_trst_n"]
reason = "The tester releases jtag_trst_n with TMS high. The TAP then stays in Test-Logic-Reset, where every register it clears takes its reset value as the next value, so a release near a TCK edge changes nothing."

# SCK to CLK

[[crossing]]
scheme = "synchroniser"
from   = ["u_core*u_spi*rx_toggle"]
to     = ["u_core*u_spi*u_rx_sync*"]
reason = "Byte toggle through a two-stage synchronizer."

[[crossing]]
scheme = "qualified"
from   = ["u_core*u_spi*rx_byte", "u_core*u_spi*rx_first"]
reason = "The received byte and its first-byte mark are held from their toggle until the next byte ends, and are taken only when the synchronized toggle changes."

# CLK to SCK

[[crossing]]
scheme = "synchroniser"
from   = ["u_core*u_spi*reply_toggle"]
reason = "Reply toggle through a two-stage synchronizer."

[[crossing]]
scheme = "qualified"
from   = ["u_core*u_spi*reply_byte"]
reason = "The reply byte is held from its toggle until the next reply, and is loaded only when the synchronized toggle differs from the last one taken."

# TCK to CLK

[[crossing]]
scheme = "synchroniser"
from   = ["u_core*u_tap*bist_req_toggle"]
reason = "Memory test request toggle through a two-stage synchronizer."

[[crossing]]
scheme = "qualified"
from   = ["u_core*u_tap*bist_mask"]
reason = "The macro mask is held with its request toggle, and is taken only when the synchronized toggle changes."

# CLK to TCK

[[crossing]]
scheme = "synchroniser"
from   = ["u_core*u_mbist*running", "u_core*u_mbist*done"]
to     = ["u_core*u_tap*u_status_sync*"]
reason = "Memory test status through a two-stage synchronizer."

[[crossing]]
scheme = "qualified"
from   = ["u_core*u_mbist*fail", "u_core*u_mbist*fail_addr"]
reason = "The test result is held while DONE is high, and is captured only behind the synchronized DONE."

# ---- Scan ---------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan chains, their lockup latches and the scan output gating are added to the placed netlist."

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "Lockup latches hold the last bit of a chain segment for half a cycle where a chain passes between CLK and SCK."

# ---- Benches and memory models ------------------------------------
# Own SRAM models with a stuck bit that only the fault bench turns on.
# Without a plusarg they behave as the kit's models, except that a port
# A read of the word that port B writes at the same edge returns
# undefined data, as the macro does.

[[macro]]
name  = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

[[extra_bench]]
top       = "kws_bist_fault_tb"
files     = ["tb/kws_tb_pkg.sv", "tb/kws_bist_fault_tb.sv"]
inc       = ["tb"]
timescale = "1ns/1ps"
plusargs  = ["+sram_fault=u_wgt2 +sram_fault_address=679 +sram_fault_second_address=301 +sram_fault_bit=37 +sram_fault_value=1",
             "+sram_fault=u_acc4 +sram_fault_address=156 +sram_fault_bit=19 +sram_fault_value=0"]

# ---- Faults -------------------------------------------------------
# The first access after rst_n must be seen to fail on its own

[[fault]]
patch = "tests/faults/first_access_after_reset.patch"
fails = "bench:run/test=resets"

# ---- Decks --------------------------------------------------------
# The extra rules are left out, as a release of over 10,000 cells does.

[decks]
extra_rules = false
