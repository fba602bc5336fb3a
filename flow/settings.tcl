# ------------------------------------------------------------------
# settings.tcl    Layout settings, arranged by stage
# ------------------------------------------------------------------

# ==================================================================
# Floorplan
# ==================================================================

# Utilization counts cells and macros over the L-shaped core, after
# placement. Scan flops and repair buffers arrive after the outline is
# fixed, so the sizing adds the scan flops' growth, worked out from
# the flops in the netlist, and placement_growth for the buffers and
# resizing of placement, 8 % of the synthesized cell area in the first
# placement of the full netlist.
set target_utilization   0.53
set placement_growth     0.08

# Core outline in um, or auto to size it from the netlist. Release 2.0
# keeps the outline of release 1.2, whose die meets the die-area goal;
# sized from its own netlist the die came out 0.2% larger.
set core_width           2571.36
set core_height          2211.30
set core_aspect          0.86
set notch_fraction       [expr {1.0 / 3.0}]

# The 370 um margin holds, from the die edge inwards, the 70 um seal
# ring space, the 70 um bond pads, the 180 um pad cells and a 50 um
# band for the core supply ring.
set core_margin          370.0
set sealring_space        70.0
set bondpad_size          70.0
set pad_depth            180.0

# Sites and tracks
set site_name            CoreSite
set min_signal_layer     Metal1
set max_signal_layer     Metal5
set track_pitch_x        0.48
set track_pitch_y        0.42

# ==================================================================
# Pads
# ==================================================================

# Order along each side: north and south from west to east, west and
# east from south to north. Supply entries take the next free pad of
# that kind. Core VDD and VSS pads on the south and east sides must
# face the core arms, since the ring does not cross the notch.
set pad_row(north) {
    IOVSS  spi_sck   spi_cs_n  VDD   spi_mosi  IOVDD  spi_miso  VSS
    wake[0] wake[1]  IOVSS     VDD   wake[2]   wake[3]  IOVDD   VSS
}
set pad_row(west) {
    VSS    rst_n     IOVDD     jtag_trst_n  jtag_tck  IOVSS
    jtag_tms  jtag_tdi  jtag_tdo  VDD
}
set pad_row(south) {
    clk
    scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_en    test_mode
    scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    VDD VSS IOVDD IOVSS IOVDD
}
set pad_row(east) {
    IOVDD  IOVSS  VDD  VSS  VDD  VSS
}

set pad_masters(VDD)     sg13g2_IOPadVdd
set pad_masters(VSS)     sg13g2_IOPadVss
set pad_masters(IOVDD)   sg13g2_IOPadIOVdd
set pad_masters(IOVSS)   sg13g2_IOPadIOVss

set pad_corner           sg13g2_Corner
set pad_bond             bondpad_70x70
set pad_fillers          {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                          sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Supply pads keep this gap to their neighbours, so that a filler
# always separates two of them.
set pad_supply_gap       10.0

# ==================================================================
# Macros
# ==================================================================

# Placement halo on every side of a macro, in um. 20 um leaves room for
# the pin escapes on Metal2 and Metal3 and keeps the pin registers
# within reach of the pins.
set macro_halo           20.0

# Narrowest pocket of rows beside a macro that takes a VDD and a VSS
# strap of its own, clear of the ring.
set pocket_min           100.0

# Least routing channel between two macros or between a macro and the
# core edge where pads feed through, in um
set macro_channel        30.0

# The accumulator pair hangs under the weight row, so that only the
# weight buses and the north pads cross it; across the middle of the
# core it cut the logic in two and overflowed its gaps by 7,995 tracks.
# Its gaps are not set here: macros.tcl centres them under the channels
# of the weight row, which makes them 190 um wide.

# Two halos and 40 um of rows for the registers at the weight outputs
set weight_band           80.0

# At 123 um the channel held 40 % of the datapath's registers and the
# rest spilled south of the lower row; 170 um holds three quarters.
set acc_channel          170.0

# Plan of the macros: name, pin side after placement, orientation
set macro_plan {
    u_hist  north  MX
    u_wgt0  north  MX
    u_wgt1  south  R0
    u_wgt2  south  R0
    u_wgt3  south  R0
    u_acc3  north  MX
    u_acc4  north  MX
    u_acc5  north  MX
    u_acc0  south  R0
    u_acc1  south  R0
    u_acc2  south  R0
}

# ==================================================================
# Power grid
# ==================================================================

# Ring: VSS inside, VDD outside, in the 50 um band between core and
# pads. 12 um lines keep the ring under 1.5 mohm per um on TopMetal1,
# and the 6 um gap clears the 5 um TopMetal2 spacing for wide lines.
set ring_width           12.0
set ring_spacing          6.0
set ring_core_offset      5.0

# Straps: 120 um pitch puts at least five pairs over every macro;
# TopMetal2 straps stay at 5 um so that its wide-line spacing rule
# applies only to the ring.
set strap_width_tm1       6.0
set strap_width_tm2       5.0
set strap_pitch         120.0
set strap_edge_clearance 12.0

# Macro straps on Metal5 cross the Metal4 supply pins of the SRAMs.
# 4 um at 40 um pitch uses a fifth of Metal5 over the macros, the only
# layer left there for signals.
set macro_strap_width     4.0
set macro_strap_pitch    40.0

# Vias from the rails up to TopMetal1 are two cuts wide. Stacks as wide
# as the 6 um strap left 3 to 5 upright tracks in the gcells under each
# strap, where the last global route overflows stood.
set rail_via_columns      2

# Pad connections are this wide, inside the 80 um pad
set pad_stub_width       60.0

# Strips of a pad connection, under the kit's 30 um width without slits,
# and the gap between them, over the 5 um of TM2.bR
set pad_stub_strip       27.0
set pad_stub_gap          6.0

# West and east VSS connections step down from TopMetal2 to TopMetal1
# between the VDD line and the pad: the TopMetal1 piece starts this far
# beyond the VDD line, and TopMetal2 stops this short of the pad.
set pad_drop_clearance    3.0
set pad_drop_gap          2.0

# TopMetal2 wide-line spacing, TM2.bR
set tm2_wide_width        5.0
set tm2_wide_spacing      5.0
set tm2_wide_run         50.0

# ==================================================================
# Placement
# ==================================================================

set place_density        0.60
set place_seed           1
set max_fanout           8
set dont_use_cells       {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1
                          sg13g2_dfrbp_2}
set report_path_count    20

# ==================================================================
# Spare cells
# ==================================================================

# One group, as the specification sizes the set: master and count
set spare_group {
    sg13g2_sdfrbpq_1  4
    sg13g2_inv_1      4
    sg13g2_nand2_1    4
    sg13g2_nor2_1     4
    sg13g2_a22oi_1    2
    sg13g2_o21ai_1    2
    sg13g2_mux2_1     2
}

# Five columns of five groups. Each column has one group in the
# accumulator channel and four spread evenly over the logic below the
# lower accumulator row.
set spare_columns        5
set spare_column_groups  5
set spare_group_rows     4

# Each tie cell of a group drives at most the Liberty fanout limit
set spare_tie_fanout     8
set spare_clock_gate     sg13g2_slgcp_1

# Kept net of the RTL, high while the memories are cleared, that opens
# the spare clock gates at their test enable
set spare_clock_net      u_core.u_host_regs.spare_clock_run

# Revision cells: a buffer between its tie-high and tie-low cell, and
# the values of this release that their ties must give. Besides the
# revision codes, the IDCODE manufacturer field and the read bits of the
# spare register are set in metal the same way.
set revision_cells       {sg13g2_tiehi sg13g2_buf_1 sg13g2_tielo}
set revision_codes {
    u_core.u_host_regs.u_revision    8  0x06
    u_core.u_tap.u_version           4  0x6
    u_core.u_tap.u_manufacturer     11  0x000
    u_core.u_host_regs.u_spare_read  8  0x00
}

# Spare cells that a metal-only change has taken into use. They keep
# their place and master, but their wiring is the change's.
set spare_cells_used     {}

# Revision-cell buffers that a metal-only change feeds from its own logic
# instead of their ties
set revision_bits_used   {}

# Nets kept for a metal-only change: the spare register's write strobe
set spare_nets           {u_core.u_host_regs.spare_write}

# Farthest way, along x plus y, from a standard-cell site to the middle
# of the nearest spare group. The grid puts it at the top of the
# channels between the weight macros, 743 um from the groups in the
# accumulator channel (specification, section 13).
set spare_reach_limit    750.0

# ==================================================================
# Clock tree
# ==================================================================

# IHP's Liberty limits fanout to 8, clock nets included
set clock_buffers        {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set clock_root_buffer    sg13g2_buf_16
set clock_cluster_size   8
set clock_gate_cells     {sg13g2_slgcp_1}

# Slew aim of the register tree's leaves as a ratio to the libraries'
# pace, where 0.6 keeps the pace. At 0.6 the leaves of the 110 MHz layout
# aimed at 84 ps and its tree took 14 levels and 1,278 buffers, with
# 2.27 mW of idle clock tree at 100 MHz. At 0.8 they aim at 111 ps, under
# the 150 ps limit at the typical corner, and the idle tree drew 1.94 mW.
set clock_leaf_slew_ratio 0.8

# Buffer between a wake register and its inner loads
set wake_split_buffer    sg13g2_buf_1

# The SRAMs want 0.85 to 1.05 ns of hold on their inputs at the slow
# corner. Their clock pins are tapped this far ahead of the mean
# register arrival, which covers most of it without delay cells.
set macro_clock_lead     0.80

# Early branches are built of inverters, which cross the die faster
# than buffers: the SRAM branch reached its pins in 1.1 ns where
# buffers took 1.5, which spared the register trunk four delay cells.
set macro_clock_cells    {sg13g2_inv_16 sg13g2_inv_8}

# The wake registers are moved this far from the CLK pad, in um along
# the way to the wake pads, so that their branch reaches them within
# about 1.3 ns at the slow corner. Their outputs cover the rest of the
# way as data.
set wake_register_reach  2000.0
set wake_clock_cells     {sg13g2_inv_16 sg13g2_inv_8}

# Each step of the register trunk's delay line, used while the macro
# branch leads by less than macro_clock_lead
set clock_delay_cell     sg13g2_buf_2

# The spare branch gets delay cells behind its gate while its flops are
# clocked more than this ahead of the mean register, half the 0.2 ns
# spread of the register tree
set spare_clock_tolerance 0.10

# ==================================================================
# Timing repair
# ==================================================================

# A hold margin of 0.10 ns took 1.2 to 1.5 % of the cell area in hold
# cells; 0.20 ns took 7.9 %, next to the 8 % cap.
set hold_margin          0.10
set setup_margin         0.05
# Setup margin of the paths into the wake registers in the ECO stage, for
# the fill that the flow's extraction leaves out
set wake_fill_margin     0.30

# Slew limit of the flow's own repairs, below Liberty's 2.5 ns. The
# metal fill adds about 15% to a long net's capacitance after the
# flow's extraction, and a weak driver at 0.6 to 0.8 ns of slew turns
# that into delay on the paths into the early-clocked wake registers.
set max_data_slew        0.7

# ==================================================================
# Routing
# ==================================================================

# Capacity kept back for the detailed router, as in the placement
# report
set route_adjustment(Metal2) 0.65
set route_adjustment(Metal3) 0.50
set route_adjustment(Metal4) 0.15
set route_adjustment(Metal5) 0.15

set antenna_diode        sg13g2_antennanp
set antenna_margin       10

# Decap cells break Metal1 spacing (M1.b) in the kit's deck
set fill_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
