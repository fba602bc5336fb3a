# ------------------------------------------------------------------
# macros.tcl    SRAM placement, halos and row cuts
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 2_pads

set block [ord::get_db_block]
lassign [core_outline] x0 y0 x1 y1 xn yn
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

proc macro_width {name} {
    return [um [[[find_macro $name] getMaster] getWidth]]
}

proc macro_height {name} {
    return [um [[[find_macro $name] getMaster] getHeight]]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc macro_box {name} {
    return [box_um [[find_macro $name] getBBox]]
}

# Positions are lower left corners in um, snapped to the sites across
# and to the rows upwards, so that the macros sit on the track grid.
proc put_macro {name x y orient} {
    set x [snap_down $x $::track_pitch_x $::x0]
    set y [snap_down $y $::row_height $::y0]
    place_macro -macro_name [[find_macro $name] getName] -location [list $x $y] \
                -orientation $orient -exact
}

foreach {name pin_side orient} $macro_plan {
    set plan_orient($name) $orient
}

# ==================================================================
# South edge
# ==================================================================

# The history and L0 weight memories face north into the logic. On the
# L they stand in the west arm: its spare width is split between a
# channel at the west edge, for the clock and reset from the south-west
# pads, and one between the two, for the scan pads, and u_wgt0 closes up
# to the notch.
if {$notch_fraction > 0.0} {
    set arm_spare [expr {($xn - $x0) - [macro_width u_hist] - [macro_width u_wgt0]}]
    set west_channel [snap_down [expr {$arm_spare / 2.0}] $track_pitch_x]

    # A west channel narrower than two halos and a strap pair leaves a
    # pocket of rows that cannot take its own VDD and VSS straps, so the
    # spare then goes to the channel between the two macros.
    if {$west_channel < 2.0 * $macro_halo + $pocket_min} {
        set west_channel 0.0
    }
    set hist_x [expr {$x0 + $west_channel}]
    set wgt0_x [expr {$xn - [macro_width u_wgt0]}]
} else {
    # On the rectangle the pair is centred, so that each memory's pins
    # lie under a gap of the accumulator rows: the L0 weight bus rises
    # straight through the east gap into the datapath channel. The ends
    # of the edge stay free for the clock entry at the south-west and
    # for logic at the south-east.
    lassign $south_pair west east
    set pair_width [expr {[macro_width $west] + $south_pair_channel + [macro_width $east]}]
    set pair_x($west) [expr {($x0 + $x1 - $pair_width) / 2.0}]
    set pair_x($east) [expr {$pair_x($west) + [macro_width $west] + $south_pair_channel}]
    set hist_x $pair_x(u_hist)
    set wgt0_x $pair_x(u_wgt0)
}

put_macro u_hist $hist_x $y0 $plan_orient(u_hist)
put_macro u_wgt0 $wgt0_x $y0 $plan_orient(u_wgt0)

# ==================================================================
# North edge
# ==================================================================

# Weights of L1 to L3 face south. The two channels between them carry
# the SPI and wake pins to the host logic below the row.
set north_y [expr {$y1 - [macro_height u_wgt1]}]
set north_spare [expr {($x1 - $x0) - [macro_width u_wgt1] - [macro_width u_wgt2] - [macro_width u_wgt3]}]

put_macro u_wgt1 $x0                                                         $north_y $plan_orient(u_wgt1)
put_macro u_wgt2 [expr {$x0 + [macro_width u_wgt1] + $north_spare / 2.0}]    $north_y $plan_orient(u_wgt2)
put_macro u_wgt3 [expr {$x1 - [macro_width u_wgt3]}]                         $north_y $plan_orient(u_wgt3)

# ==================================================================
# Accumulator rows
# ==================================================================

# Two facing rows of three right under the weight row: the upper row
# faces south and the lower row north, so that the accumulate datapath
# fills the channel between their pin edges. Across the rows run only
# the weight buses and the north pads, and the rest of the logic keeps
# the open core south of them.
set acc_width  [macro_width u_acc0]
set acc_high_y [snap_down [expr {$north_y - $weight_band - [macro_height u_acc0]}] $row_height $y0]
set acc_low_y  [snap_down [expr {$acc_high_y - $acc_channel - [macro_height u_acc3]}] $row_height $y0]

# The middle pair sits under u_wgt2, and each gap is centred under a
# channel of the weight row, so that the weight buses and the pad wires
# run straight down through both rows.
lassign [macro_box u_wgt1] - - wgt1_east
lassign [macro_box u_wgt2] wgt2_west - wgt2_east
lassign [macro_box u_wgt3] wgt3_west
set channel_west [expr {($wgt1_east + $wgt2_west) / 2.0}]
set channel_east [expr {($wgt2_east + $wgt3_west) / 2.0}]

set middle_x [snap_down [expr {($wgt2_west + $wgt2_east - $acc_width) / 2.0}] $track_pitch_x $x0]
set acc_x(0) [expr {2.0 * $channel_west - $middle_x - $acc_width}]
set acc_x(1) $middle_x
set acc_x(2) [expr {2.0 * $channel_east - $middle_x - $acc_width}]

foreach column {0 1 2} lower {u_acc3 u_acc4 u_acc5} upper {u_acc0 u_acc1 u_acc2} {
    put_macro $lower $acc_x($column) $acc_low_y  $plan_orient($lower)
    put_macro $upper $acc_x($column) $acc_high_y $plan_orient($upper)
}

# ---- Legality --------------------------------------------------------

set faults [macro_faults]
if {[llength $faults] > 0} {
    error "illegal macros:\n[join $faults \n]"
}

# ==================================================================
# Halos
# ==================================================================

# Rows are cut back from every macro by the halo. Pieces under 40 um,
# left in narrow channels, are dropped: they hold no strap of each net
# and would only collect stray cells.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 40

# ---- Gaps of the accumulator rows ------------------------------------

# The rows left in the gaps between accumulator macros are removed: the
# gaps carry every wire that crosses the rows, and without rows they
# hold neither cells nor the rails and strap vias that would take their
# upright tracks.
set gap_boxes {}
foreach macro_row {{u_acc0 u_acc1 u_acc2} {u_acc3 u_acc4 u_acc5}} {
    foreach west [lrange $macro_row 0 end-1] east [lrange $macro_row 1 end] {
        lassign [macro_box $west] - gap_y0 gap_x0 gap_y1
        lassign [macro_box $east] gap_x1
        lappend gap_boxes [list $gap_x0 [expr {$gap_y0 - $macro_halo}] $gap_x1 [expr {$gap_y1 + $macro_halo}]]
    }
}

set removed 0
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    foreach gap $gap_boxes {
        lassign $gap gx0 gy0 gx1 gy1
        if {$rx0 >= $gx0 - 1e-6 && $rx1 <= $gx1 + 1e-6 && $ry0 >= $gy0 - 1e-6 && $ry1 <= $gy1 + 1e-6} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}

set report [open $report_dir/3_macros.rpt w]
foreach {name pin_side orient} $macro_plan {
    set inst [find_macro $name]
    set box [$inst getBBox]
    puts $report [format "%-8s %-36s %-3s pins %-5s %9.2f %9.2f %9.2f %9.2f" $name \
        [[$inst getMaster] getName] [$inst getOrient] $pin_side \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

lassign [macro_box u_acc0] upper_x0 upper_y0 upper_x1 upper_y1
lassign [macro_box u_acc1] middle_x0
lassign [macro_box u_acc3] - - - lower_y1
puts $report ""
puts $report [format "%-28s %8.2f um" "weight band"           [expr {$north_y - $upper_y1}]]
puts $report [format "%-28s %8.2f um" "accumulator channel"   [expr {$upper_y0 - $lower_y1}]]
puts $report [format "%-28s %8.2f um" "accumulator gaps"      [expr {$middle_x0 - $upper_x1}]]
puts $report [format "%-28s %8.2f um" "accumulator row ends"  [expr {$upper_x0 - $x0}]]
puts $report [format "%-28s %8d"      "gap row pieces removed" $removed]
close $report

# ---- Scan flops ------------------------------------------------------

# Flops become scan flops before the grid, which the swap cannot
# survive on this kit.
source_hook scan_swap

save_stage 3_macros
