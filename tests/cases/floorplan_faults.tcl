# ------------------------------------------------------------------
# floorplan_faults.tcl    Placed design broken for the floorplan check
# ------------------------------------------------------------------

# Each edit must trip one check of check_floorplan.tcl:
#   utilization       a target of 60 %
#   routing_layers    signals allowed up to TopMetal2
#   outline, macros,  u_acc5 moved into the notch of the L, or out of
#   acc_rows          the rectangle, away from its partner in the upper row
#   macro_pins        u_wgt1 turned to face north
#   halos             a cell moved next to u_hist
#   pads              the spi_sck pad moved to the south side
#   scan_chains       one chain cut at a scan flop
#   spare_cells       the flops of one spare group removed
#   spare_scan        the spare clock gates on release 2.0's ties
#   unloaded          a buffer with no load added
#   revision_cells    a REVISION bit moved to its other tie

set block [ord::get_db_block]
lassign [core_outline] x0 y0 x1 y1 xn yn

# ---- Settings --------------------------------------------------------

set target_utilization 0.60
set max_signal_layer   TopMetal2

# ---- Macros ----------------------------------------------------------

[find_macro u_acc5] setPlacementStatus PLACED
[find_macro u_acc5] setLocation [dbu [expr {$xn + 60.0}]] [dbu [expr {$y0 + 60.0}]]
[find_macro u_wgt1] setPlacementStatus PLACED
[find_macro u_wgt1] setOrient MX
[find_macro u_wgt1] setPlacementStatus LOCKED
[find_macro u_acc5] setPlacementStatus LOCKED

# ---- Halo ------------------------------------------------------------

set hist_box [[find_macro u_hist] getBBox]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
        $inst setLocation [$hist_box xMin] [expr {[$hist_box yMax] + [dbu 2.0]}]
        break
    }
}

# ---- Pads ------------------------------------------------------------

set pad [find_signal_pad spi_sck]
$pad setPlacementStatus PLACED
$pad setOrient R0
$pad setLocation [dbu 2500.0] [dbu 140.0]

# ---- Scan chain ------------------------------------------------------

foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        [$inst findITerm SCD] disconnect
        break
    }
}

# ---- Spare and revision cells ------------------------------------------

foreach inst [$block getInsts] {
    if {[string match spare_g03_flop_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

# Bit 2 moves to the tie it is not on, whatever this release's code
set buffer [$block findInst {u_core.u_host_regs.u_revision.g_bit\[2\].u_cell}]
set tie_high [$block findInst {u_core.u_host_regs.u_revision.g_bit\[2\].u_tie_high}]
set tie_low [$block findInst {u_core.u_host_regs.u_revision.g_bit\[2\].u_tie_low}]
set high_net [[$tie_high findITerm L_HI] getNet]
$buffer setDoNotTouch 0
set other [expr {[[$buffer findITerm A] getNet] eq $high_net ? [[$tie_low findITerm L_LO] getNet] : $high_net}]
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $other

# ---- Spare gating and unloaded cells -----------------------------------

source [file join [file dirname [info script]] spare_gating_2_0.tcl]
source [file join [file dirname [info script]] unloaded_cell.tcl]
