# ------------------------------------------------------------------
# settings_eco2.tcl    Settings of the release 2.1 metal-only change
# ------------------------------------------------------------------

# Read after settings.tcl wherever FLOW_ECO_SETTINGS names this file.
# The change takes the cells below into use, and the checks hold the rest
# of the spare set as release 2.0 left it (specification, section 13.7).

# ==================================================================
# Revision codes of release 2.1
# ==================================================================

set revision_codes {
    u_core.u_host_regs.u_revision    8  0x04
    u_core.u_tap.u_version           4  0x4
    u_core.u_tap.u_manufacturer     11  0x000
    u_core.u_host_regs.u_spare_read  8  0x00
}

# ==================================================================
# Spare cells taken
# ==================================================================

# WAKE_MISSED flags, their next-state logic and clock enables
set spare_cells_used {
    spare_g16_flop_0   spare_g16_flop_1   spare_g16_flop_2   spare_g16_flop_3
    spare_g12_nand2_0  spare_g12_nand2_1  spare_g12_nand2_2  spare_g12_nand2_3
    spare_g12_mux2_0   spare_g12_mux2_1   spare_g12_a22oi_0  spare_g12_a22oi_1
    spare_g12_inv_0    spare_g12_inv_1    spare_g12_inv_2    spare_g12_inv_3
    spare_g12_nor2_0   spare_g12_nor2_1   spare_g16_clock_gate
    spare_g13_mux2_0   spare_g13_mux2_1   spare_g13_a22oi_0  spare_g13_a22oi_1
    spare_g13_inv_0    spare_g13_inv_1    spare_g13_inv_2    spare_g13_inv_3
    spare_g11_inv_0    spare_g06_inv_0    spare_g05_inv_0    spare_g00_inv_0
    spare_clock_gate
}

# Read bits of WAKE_MISSED, now driven by the flags instead of their ties
set revision_bits_used {
    u_core.u_host_regs.u_spare_read.g_bit[0].u_cell
    u_core.u_host_regs.u_spare_read.g_bit[1].u_cell
    u_core.u_host_regs.u_spare_read.g_bit[2].u_cell
    u_core.u_host_regs.u_spare_read.g_bit[3].u_cell
}
