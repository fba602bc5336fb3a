# ------------------------------------------------------------------
# clocks.tcl    Clocks, uncertainty and derates by mode
# ------------------------------------------------------------------

# ---- Grade ----------------------------------------------------------
# CLK_PERIOD gives the functional period of the die's grade: 9.09 ns for
# the 110 MHz grade of the L-shaped die, 10 ns without it. Crossings are
# bounded to the same period.

if {[info exists ::env(CLK_PERIOD)]} {
    set ::clk_func_period $::env(CLK_PERIOD)
} else {
    set ::clk_func_period 10.0
}

# ---- Clocks ---------------------------------------------------------
# Scan shift and capture run the core clock at the tester's 25 MHz. SCK
# keeps the same waveform in every mode, so in shift and capture it is
# in phase with CLK.

set clk_period [dict get [list func $::clk_func_period bist $::clk_func_period flow $::clk_func_period \
                               shift 40.0 capture 40.0] $::timing_mode]

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name sck -period 40.0        [get_ports spi_sck]
create_clock -name tck -period 100.0       [get_ports jtag_tck]

# ---- Margins --------------------------------------------------------

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---- Tree -----------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
