# ------------------------------------------------------------------
# crossings.tcl    Clock crossings and asynchronous inputs
# ------------------------------------------------------------------

# ---- CLK and SCK ----------------------------------------------------

# CLK and SCK are asynchronous in functional use. Every path between
# them ends on a two-stage synchronizer, or on a register that takes
# held data only behind a synchronized toggle. The bound keeps each
# path under one CLK period, so held data has settled before its
# toggle is seen, and hold has no meaning between unrelated edges.
# The tester pulses both clocks in phase in shift and capture, where
# they are timed together.
if {$::timing_mode in {func bist flow}} {
    set_max_delay $::clk_func_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sck]
    set_max_delay $::clk_func_period -ignore_clock_latency -from [get_clocks sck] -to [get_clocks clk]
}

# The flow keeps hold between the two clocks, so that its repair also
# covers the in-phase hold that shift and capture check.
if {$::timing_mode in {func bist}} {
    set_false_path -hold -from [get_clocks clk] -to [get_clocks sck]
    set_false_path -hold -from [get_clocks sck] -to [get_clocks clk]
}

# ---- CLK and TCK ----------------------------------------------------

# TCK is asynchronous in every mode. The memory test request and its
# mask cross behind a synchronized toggle, and the test result behind
# a synchronized DONE, so these paths are bounded like those above.
set_max_delay $::clk_func_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_max_delay $::clk_func_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# ---- Resets ---------------------------------------------------------

# Both resets assert at any time. rst_n is released through a
# synchronizer in the CLK domain and directly elsewhere, jtag_trst_n
# directly, each where a release cannot upset a register. Both are
# bounded like the crossings, with removal left out.
set_max_delay $::clk_func_period -ignore_clock_latency -from [get_ports {rst_n jtag_trst_n}]
set_false_path -hold -from [get_ports {rst_n jtag_trst_n}]

# ---- Test mode ------------------------------------------------------

# The flow leaves the test_mode strap free. It changes only with the
# clocks stopped, so it is bounded like the resets.
# The spare groups' clock gates take test_mode as their test enable,
# and a gating check needs a clocked start, so the strap gets one.
if {$::timing_mode eq "flow"} {
    set_input_delay 0.0 -clock clk [get_ports test_mode]
    set_max_delay $::clk_func_period -ignore_clock_latency -from [get_ports test_mode]
    set_false_path -hold -from [get_ports test_mode]
}
