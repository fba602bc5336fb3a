# ------------------------------------------------------------------
# ports.tcl    Pin budgets, drivers and loads
# ------------------------------------------------------------------

# Budgets count from the edge at the clock's own pin, as the board
# sees it. Every signal port meets a pad, so the pad's delay and the
# clock insertion fall inside the budget.

# ---- Drivers and loads ----------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 10.0 [get_ports spi_miso]
set_load  5.0 [get_ports {wake[*] jtag_tdo scan_out[*]}]

# ---- SPI ------------------------------------------------------------
# The host drives on the falling edge of SCK and samples on the rising
# edge.

set_input_delay  -clock sck -clock_fall -max 18.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay  -clock sck -clock_fall -min  0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock sck -clock_fall -max 25.0 [get_ports spi_miso]
set_output_delay -clock sck -clock_fall -min  0.0 [get_ports spi_miso]

# Chip select reaches the MISO enable through one gate and the pad's
# enable, and misses the MISO budget by about 9 ns. The interface has
# chip select fall a full SCK period before the first rising edge, MISO
# stays off for the whole command byte, and the host samples nothing
# once chip select has risen, so no sampled bit depends on this path.
# The testbench asserts that MISO is driven at every sampling edge of
# a read.
set_false_path -setup -from [get_ports spi_cs_n] -through [get_pins u_pad_spi_miso/c2p_en] -to [get_ports spi_miso]

# Chip select also clears and sets SCK flops asynchronously. The
# interface has it fall at least one SCK period before the first rising
# edge, so its release is given a second cycle against SCK. The
# testbench asserts that lead on every transaction.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -to [get_clocks sck]
set_multicycle_path -hold  1 -from [get_ports spi_cs_n] -to [get_clocks sck]

# ---- JTAG -----------------------------------------------------------
# The tester drives and samples TDO on the falling edge of TCK.

set_input_delay  -clock tck -clock_fall -max 40.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay  -clock tck -clock_fall -min  0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay -clock tck -clock_fall -max 50.0 [get_ports jtag_tdo]
set_output_delay -clock tck -clock_fall -min  0.0 [get_ports jtag_tdo]

# ---- Wake -----------------------------------------------------------

set_output_delay -clock clk -max 4.0 [get_ports {wake[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {wake[*]}]

# The fill adds about 15% to a long net's capacitance after the flow's
# own extraction, and took 0.13 ns from the wake outputs of release 2.0.
# The flow times them that much tighter, so that repair leaves the
# margin for the fill.
# At a period under 10 ns the wake outputs cannot meet their budget: the
# pad and the way from the CLK pad to the north pads take more than the
# period leaves. Repair against it left them worse at both clocks, so
# the flow keeps their 100 MHz budget there, and sign-off times them at
# the grade's period.
if {$::timing_mode eq "flow"} {
    set wake_flow_delay [expr {4.15 - max(0.0, 10.0 - $::clk_func_period)}]
    set_output_delay -clock clk -max $wake_flow_delay [get_ports {wake[*]}]
}

# ---- Scan -----------------------------------------------------------
# The flow times scan at the functional period. The inputs keep their
# share of the 40 ns tester cycle, and scan_out gets the whole cycle,
# since its 4 mA pad alone takes over half of it. Below 10 ns scan_out
# keeps the 10 ns cycle: at 9.09 ns it missed by 0.42 ns, and repair
# spent every stage on a path that shifts at 40 ns.

if {$::timing_mode in {shift capture}} {
    set_input_delay  -clock clk -max 16.0 [get_ports {scan_in[*] scan_en}]
    set_input_delay  -clock clk -min  0.0 [get_ports {scan_in[*] scan_en}]
    set_output_delay -clock clk -max 20.0 [get_ports {scan_out[*]}]
    set_output_delay -clock clk -min  0.0 [get_ports {scan_out[*]}]
} elseif {$::timing_mode eq "flow"} {
    set_input_delay  -clock clk -max  4.0 [get_ports {scan_in[*] scan_en}]
    set_input_delay  -clock clk -min  0.0 [get_ports {scan_in[*] scan_en}]
    set_output_delay -clock clk -max [expr {0.0 - max(0.0, 10.0 - $::clk_func_period)}] [get_ports {scan_out[*]}]
    set_output_delay -clock clk -min  0.0 [get_ports {scan_out[*]}]

    # scan_en reaches the falling-edge flops of sck (MISO and its enable)
    # only in capture, where sck falls 20 ns after the clk edge that
    # launches it. The functional clk of the flow puts a clk edge on or
    # near that fall, and the hold check it makes would only add delay to
    # a path whose capture setup budget is 4 ns.
    set_false_path -hold -from [get_ports scan_en] -fall_to [get_clocks sck]
} else {
    # In functional use the chain heads still have a path from scan_in,
    # which scan_en at 0 leaves idle, and the pins are static. They are
    # bounded like the resets, with hold left out.
    set_max_delay $::clk_func_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
    set_false_path -hold -from [get_ports {scan_in[*]}]
}
