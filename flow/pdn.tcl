# ------------------------------------------------------------------
# pdn.tcl    Core ring around the L, straps, rails and macros
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_macros

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
lassign [core_outline] x0 y0 x1 y1 xn yn

connect_supplies
check_supply_pins

# ==================================================================
# Rails and macro straps
# ==================================================================

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name rails -voltage_domains CORE
add_pdn_stripe  -grid rails -layer Metal1 -width 0.44 -followpins

# Metal5 straps cross the SRAMs' upright Metal4 pins VDD!, VDDARRAY!
# and VSS!, which no other layer of the grid reaches.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE
add_pdn_stripe  -grid sram -layer Metal5 -width $macro_strap_width \
                -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# ==================================================================
# Ring and straps on TopMetal1 and TopMetal2
# ==================================================================

# pdngen draws rings around the core's bounding box only, so the ring
# that follows the L and the straps that end on it are drawn here, and
# a second pdngen pass below adds the vias.
set layer(TopMetal1) [$tech findLayer TopMetal1]
set layer(TopMetal2) [$tech findLayer TopMetal2]

foreach net {VDD VSS} {
    set swire($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
}

# Shapes in um, snapped to the manufacturing grid
proc on_grid {value} {
    set grid [[ord::get_db_tech] getManufacturingGrid]
    return [expr {round([dbu $value] / double($grid)) * $grid}]
}

proc draw {net layer_name type bx0 by0 bx1 by1} {
    odb::dbSBox_create $::swire($net) $::layer($layer_name) \
        [on_grid [expr {min($bx0, $bx1)}]] [on_grid [expr {min($by0, $by1)}]] \
        [on_grid [expr {max($bx0, $bx1)}]] [on_grid [expr {max($by0, $by1)}]] $type
}

# VSS runs inside, VDD outside
set offset(VSS) $ring_core_offset
set offset(VDD) [expr {$ring_core_offset + $ring_width + $ring_spacing}]
set reach(VSS)  [expr {$offset(VSS) + $ring_width}]
set reach(VDD)  [expr {$offset(VDD) + $ring_width}]

# ---- Core supply pads ------------------------------------------------

# Side of each core supply pad, and the span of its connection
set supply_pads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne $pad_masters(VDD) && $master ne $pad_masters(VSS)} {
        continue
    }
    set net [expr {$master eq $pad_masters(VDD) ? "VDD" : "VSS"}]
    set box [$inst getBBox]
    set px0 [um [$box xMin]]
    set py0 [um [$box yMin]]
    set px1 [um [$box xMax]]
    set py1 [um [$box yMax]]
    set margin [expr {(80.0 - $pad_stub_width) / 2.0}]
    if {$py0 >= $y1} {
        lappend supply_pads [list $net north [expr {$px0 + $margin}] [expr {$px1 - $margin}] $py0]
    } elseif {$py1 <= $y0} {
        lappend supply_pads [list $net south [expr {$px0 + $margin}] [expr {$px1 - $margin}] $py1]
    } elseif {$px1 <= $x0} {
        lappend supply_pads [list $net west  [expr {$py0 + $margin}] [expr {$py1 - $margin}] $px1]
    } else {
        lappend supply_pads [list $net east  [expr {$py0 + $margin}] [expr {$py1 - $margin}] $px0]
    }
}

# The south lines run on into the notch, under the south core pads
set south_end $xn
foreach pad $supply_pads {
    lassign $pad net side from to edge
    if {$side eq "south"} {
        set south_end [expr {max($south_end, $to)}]
    }
}

# ---- Ring ------------------------------------------------------------

# Horizontal sides on TopMetal2, upright sides on TopMetal1; each side
# runs over the corner squares of its neighbours, so that the corners
# get vias.
foreach net {VSS VDD} {
    set d $offset($net)
    set r $reach($net)
    draw $net TopMetal2 RING [expr {$x0 - $r}] [expr {$y0 - $r}] [expr {max($xn + $r, $south_end)}] [expr {$y0 - $d}]
    draw $net TopMetal1 RING [expr {$xn + $d}] [expr {$y0 - $r}] [expr {$xn + $r}] [expr {$yn - $d}]
    draw $net TopMetal2 RING [expr {$xn + $d}] [expr {$yn - $r}] [expr {$x1 + $r}] [expr {$yn - $d}]
    draw $net TopMetal1 RING [expr {$x1 + $d}] [expr {$yn - $r}] [expr {$x1 + $r}] [expr {$y1 + $r}]
    draw $net TopMetal2 RING [expr {$x0 - $r}] [expr {$y1 + $d}] [expr {$x1 + $r}] [expr {$y1 + $r}]
    draw $net TopMetal1 RING [expr {$x0 - $r}] [expr {$y0 - $r}] [expr {$x0 - $d}] [expr {$y1 + $r}]
}

# ---- Pad connections -------------------------------------------------

# VDD pads reach the outer line on TopMetal2, where their pin lies.
# VSS pads cross the VDD line on the other layer: on TopMetal1 at the
# north and south, where their pin is; at the west and east on
# TopMetal2, which steps down to a TopMetal1 piece in the gap between
# the VDD line and the pad, so that the vias of that step stay outside
# the pad. The TopMetal1 piece runs on over the pad's own pin.

# A connection is drawn as strips no wider than the kit's largest
# width without slits (Slt.c), with gaps that keep TM2.bR.
set drop_start [expr {$reach(VDD) + $pad_drop_clearance}]
set blocked_x {}
set blocked_y {}
foreach pad $supply_pads {
    lassign $pad net side pad_from pad_to edge
    set line [expr {$offset($net)}]
    set count [expr {int(ceil(($pad_to - $pad_from + $pad_stub_gap) / ($pad_stub_strip + $pad_stub_gap)))}]
    set strip [expr {($pad_to - $pad_from - ($count - 1) * $pad_stub_gap) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        set from [expr {$pad_from + $index * ($strip + $pad_stub_gap)}]
        set to   [expr {$from + $strip}]
        switch -- $side {
            north {
                if {$net eq "VDD"} {
                    draw VDD TopMetal2 PADRING $from [expr {$y1 + $line}] $to [expr {$edge + 30.0}]
                } else {
                    draw VSS TopMetal1 PADRING $from [expr {$y1 + $line}] $to [expr {$edge + 10.0}]
                }
            }
            south {
                if {$net eq "VDD"} {
                    draw VDD TopMetal2 PADRING $from [expr {$y0 - $line}] $to [expr {$edge - 30.0}]
                } else {
                    draw VSS TopMetal1 PADRING $from [expr {$y0 - $line}] $to [expr {$edge - 10.0}]
                }
            }
            west {
                if {$net eq "VDD"} {
                    draw VDD TopMetal2 PADRING [expr {$x0 - $line}] $from [expr {$edge - 30.0}] $to
                } else {
                    draw VSS TopMetal2 PADRING [expr {$x0 - $line}] $from [expr {$edge + $pad_drop_gap}] $to
                    draw VSS TopMetal1 PADRING [expr {$x0 - $drop_start}] $from [expr {$edge - 19.0}] $to
                }
            }
            east {
                if {$net eq "VDD"} {
                    draw VDD TopMetal2 PADRING [expr {$x1 + $line}] $from [expr {$edge + 30.0}] $to
                } else {
                    draw VSS TopMetal2 PADRING [expr {$x1 + $line}] $from [expr {$edge - $pad_drop_gap}] $to
                    draw VSS TopMetal1 PADRING [expr {$x1 + $drop_start}] $from [expr {$edge + 19.0}] $to
                }
            }
        }
    }
    if {$net eq "VSS"} {
        if {$side in {north south}} {
            lappend blocked_x $side $pad_from $pad_to
        } else {
            lappend blocked_y $side $pad_from $pad_to
        }
    }
}

# A VDD strap stops at the core edge where a VSS pad connection
# crosses the ring on the strap's layer.
proc strap_end_free {blocked side low high} {
    foreach {blocked_side from to} $blocked {
        if {$blocked_side eq $side && $high > $from - 3.0 && $low < $to + 3.0} {
            return 0
        }
    }
    return 1
}

# ---- Straps ----------------------------------------------------------

# A strap that falls too close to a ring line that runs beside it moves
# inwards rather than being dropped. Each edge is {position below
# above}: the least distance from the edge to a strap's centre on
# either side. Beside the notch the ring lies inside the core's
# bounding box, so straps keep off it by the ring's whole reach.
proc clear_of {value edges} {
    foreach edge $edges {
        lassign $edge position below above
        if {$value < $position && $position - $value < $below} {
            set value [expr {$position - $below}]
        } elseif {$value >= $position && $value - $position < $above} {
            set value [expr {$position + $above}]
        }
    }
    return $value
}

set keep(TopMetal1) [expr {$strap_width_tm1 / 2.0 + $strap_edge_clearance}]
set keep(TopMetal2) [expr {$strap_width_tm2 / 2.0 + $strap_edge_clearance}]
set keep(ring1)     [expr {$reach(VDD) + $keep(TopMetal1)}]
set keep(ring2)     [expr {$reach(VDD) + $keep(TopMetal2)}]
set level_edges [list [list $y0 $keep(TopMetal2) $keep(TopMetal2)] \
                      [list $yn $keep(ring2)     $keep(TopMetal2)] \
                      [list $y1 $keep(TopMetal2) $keep(TopMetal2)]]
# Pad connections of the west and east sides run level on TopMetal2
# like the straps, so a strap keeps off their edges too: at 2 um from
# one, its end over the ring left a spacing fault.
foreach pad $supply_pads {
    lassign $pad net side pad_from pad_to
    if {$side in {west east}} {
        lappend level_edges [list $pad_from $keep(TopMetal2) $keep(TopMetal2)] \
                            [list $pad_to   $keep(TopMetal2) $keep(TopMetal2)]
    }
}
set upright_edges [list [list $x0 $keep(TopMetal1) $keep(TopMetal1)] \
                        [list $xn $keep(TopMetal1) $keep(ring1)] \
                        [list $x1 $keep(TopMetal1) $keep(TopMetal1)]]

# Level straps on TopMetal2. Those below the notch's top edge end at
# its west edge.
set half [expr {$strap_width_tm2 / 2.0}]
set strap_y(VDD) {}
set strap_y(VSS) {}
foreach net {VDD VSS} start [list [expr {$strap_pitch / 4.0}] [expr {3.0 * $strap_pitch / 4.0}]] {
    for {set y [expr {$y0 + $start}]} {$y < $y1} {set y [expr {$y + $strap_pitch}]} {
        set y [snap_down [clear_of $y $level_edges] 0.01]
        set left $x0
        set right [expr {$y < $yn ? $xn : $x1}]
        set side [expr {$y < $yn ? "notch" : "east"}]
        if {$net eq "VSS" || [strap_end_free $blocked_y west [expr {$y - $half}] [expr {$y + $half}]]} {
            set left [expr {$left - $reach($net)}]
        }
        if {$net eq "VSS" || [strap_end_free $blocked_y $side [expr {$y - $half}] [expr {$y + $half}]]} {
            set right [expr {$right + $reach($net)}]
        }
        draw $net TopMetal2 STRIPE $left [expr {$y - $half}] $right [expr {$y + $half}]
        lappend strap_y($net) $y
    }
}

# Upright straps on TopMetal1, from bottom to top in um. Without limits
# a strap runs over the whole core at its x, and on to the ring: those
# east of the notch's west edge start at the notch's top edge.
proc upright_strap {net x {bottom ""} {top ""}} {
    set half [expr {$::strap_width_tm1 / 2.0}]
    if {$bottom eq ""} {
        set bottom [expr {$x < $::xn ? $::y0 : $::yn}]
        set side [expr {$x < $::xn ? "south" : "notch"}]
        if {$net eq "VSS" || [strap_end_free $::blocked_x $side [expr {$x - $half}] [expr {$x + $half}]]} {
            set bottom [expr {$bottom - $::reach($net)}]
        }
    }
    if {$top eq ""} {
        set top $::y1
        if {$net eq "VSS" || [strap_end_free $::blocked_x north [expr {$x - $half}] [expr {$x + $half}]]} {
            set top [expr {$top + $::reach($net)}]
        }
    }
    draw $net TopMetal1 STRIPE [expr {$x - $half}] $bottom [expr {$x + $half}] $top
    lappend ::strap_x($net) $x
}

set half [expr {$strap_width_tm1 / 2.0}]
set strap_x(VDD) {}
set strap_x(VSS) {}
foreach net {VDD VSS} start [list [expr {$strap_pitch / 4.0}] [expr {3.0 * $strap_pitch / 4.0}]] {
    for {set x [expr {$x0 + $start}]} {$x < $x1} {set x [expr {$x + $strap_pitch}]} {
        upright_strap $net [snap_down [clear_of $x $upright_edges] 0.01]
    }
}

# Rows cut short between two macros can fall between the straps of a
# net. Such a pocket of rows gets a strap of its own, at least 10 um
# from the others, that runs over the macros to the nearest level strap
# of its net above and below.
proc strap_within {net from to} {
    foreach x $::strap_x($net) {
        if {$x > $from && $x < $to} {
            return 1
        }
    }
    return 0
}

foreach row [$block getRows] {
    set box [$row getBBox]
    set key "[$box xMin] [$box xMax]"
    if {![info exists pocket($key)]} {
        set pocket($key) [list [um [$box yMin]] [um [$box yMax]]]
    }
    lassign $pocket($key) low high
    set pocket($key) [list [expr {min($low, [um [$box yMin]])}] [expr {max($high, [um [$box yMax]])}]]
}

foreach key [lsort -dictionary [array names pocket]] {
    lassign $key row_x0 row_x1
    lassign $pocket($key) low high
    set from [expr {[um $row_x0] + $half + 1.0}]
    set to   [expr {[um $row_x1] - $half - 1.0}]
    foreach net {VDD VSS} other {VSS VDD} {
        if {[strap_within $net $from $to]} {
            continue
        }
        set spot ""
        set middle [snap_down [expr {($from + $to) / 2.0}] 0.01]
        foreach candidate [list $middle [expr {$middle - 12.0}] [expr {$middle + 12.0}] [expr {$middle - 16.0}] [expr {$middle + 16.0}]] {
            if {$candidate >= $from && $candidate <= $to
                && ![strap_within $other [expr {$candidate - 12.0}] [expr {$candidate + 12.0}]]} {
                set spot $candidate
                break
            }
        }
        if {$spot eq ""} {
            error "rows from [um $row_x0] to [um $row_x1] um have no room for a $net strap"
        }
        set bottom [expr {$low - $::reach($net)}]
        set top    [expr {$high + $::reach($net)}]
        foreach y $strap_y($net) {
            if {$y <= $low && $y - $strap_width_tm2 > $bottom} {
                set bottom [expr {$y - $strap_width_tm2 / 2.0}]
            }
            if {$y >= $high && $y + $strap_width_tm2 < $top} {
                set top [expr {$y + $strap_width_tm2 / 2.0}]
            }
        }
        set edges [list [lindex $upright_edges 0] [lindex $upright_edges 2]]
        if {$bottom < $yn + $reach(VDD)} {
            lappend edges [lindex $upright_edges 1]
        }
        if {[clear_of $spot $edges] != $spot} {
            error "rows from [um $row_x0] to [um $row_x1] um have no room for a $net strap"
        }
        upright_strap $net $spot $bottom $top
    }
}

# ==================================================================
# Vias
# ==================================================================

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name joints -existing
add_pdn_connect -grid joints -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid joints -layers {Metal5 TopMetal1}
add_pdn_connect -grid joints -layers {TopMetal1 TopMetal2}
pdngen

# ---- Vias in the pad ring --------------------------------------------

# The grid of existing wires takes the supply pins of the pad cells and
# bond pads for its own and stacks vias on them, which overlap the
# cells' own TopVia1 and TopVia2 arrays at another pitch (TV1.a/b,
# TV2.a/b), so every grid via inside a pad ring cell is removed.
set ring_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isCover]} {
        lappend ring_cells [$inst getBBox]
    }
}

proc inside_any {box cells} {
    foreach cell $cells {
        if {[$box xMax] > [$cell xMin] && [$box xMin] < [$cell xMax]
            && [$box yMax] > [$cell yMin] && [$box yMin] < [$cell yMax]} {
            return 1
        }
    }
    return 0
}

set removed 0
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        set doomed {}
        foreach box [$wire getWires] {
            if {[$box isVia] && [inside_any $box $ring_cells]} {
                lappend doomed $box
            }
        }
        foreach box $doomed {
            odb::dbSBox_destroy $box
            incr removed
        }
    }
}
puts "removed $removed grid vias inside [llength $ring_cells] pad ring cells"

# ==================================================================
# Checks
# ==================================================================

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/4_pdn_$net.rpt
}

# Nothing of the grid inside the notch, beyond the ring
set notch_x0 [dbu [expr {$xn + $reach(VDD) + 1.0}]]
set notch_y1 [dbu [expr {$yn - $reach(VDD) - 1.0}]]
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box xMax] > $notch_x0 && [$box yMax] > [dbu $y0] && [$box yMin] < $notch_y1
                && [$box xMin] < [dbu $x1]} {
                error "$net shape in the notch: [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
            }
        }
    }
}

# Each core supply pad's own pin meets a shape of the grid on its layer
# that reaches the ring over TopMetal1, TopMetal2 and TopVia2 alone.
# check_power_grid counts the pad ring's rails as joints, so it passes
# a pad whose connection is broken.
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax1 >= $bx0 && $bx1 >= $ax0 && $ay1 >= $by0 && $by1 >= $ay0}]
}

proc pin_boxes {inst net} {
    set boxes {}
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                lappend boxes [list [[$box getTechLayer] getName] \
                    [list [expr {[$rect xMin] + 1}] [expr {[$rect yMin] + 1}] \
                          [expr {[$rect xMax] - 1}] [expr {[$rect yMax] - 1}]]]
            }
        }
    }
    return $boxes
}

proc find_root {parent index} {
    upvar $parent up
    while {$up($index) != $index} {
        set index $up($index)
    }
    return $index
}

set unreached {}
foreach net {VDD VSS} {
    set shapes {}
    set joints {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getTopLayer] getName] eq "TopMetal2"} {
                    lappend joints $rect
                }
            } elseif {[[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
                lappend shapes [list [[$box getTechLayer] getName] $rect [$box getWireShapeType]]
            }
        }
    }
    array unset parent
    for {set i 0} {$i < [llength $shapes]} {incr i} {
        set parent($i) $i
    }
    for {set i 0} {$i < [llength $shapes]} {incr i} {
        lassign [lindex $shapes $i] layer_a rect_a
        for {set j [expr {$i + 1}]} {$j < [llength $shapes]} {incr j} {
            lassign [lindex $shapes $j] layer_b rect_b
            if {![overlaps $rect_a $rect_b]} {
                continue
            }
            if {$layer_a ne $layer_b} {
                set joined 0
                foreach joint $joints {
                    if {[overlaps $joint $rect_a] && [overlaps $joint $rect_b]} {
                        set joined 1
                        break
                    }
                }
                if {!$joined} {
                    continue
                }
            }
            set parent([find_root parent $i]) [find_root parent $j]
        }
    }
    set ring_roots {}
    for {set i 0} {$i < [llength $shapes]} {incr i} {
        if {[lindex $shapes $i 2] eq "RING"} {
            lappend ring_roots [find_root parent $i]
        }
    }
    if {[llength [lsort -unique $ring_roots]] != 1} {
        error "$net ring lines are not joined to each other"
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $pad_masters($net)} {
            continue
        }
        set reached 0
        foreach pin [pin_boxes $inst $net] {
            lassign $pin pin_layer pin_rect
            for {set i 0} {$i < [llength $shapes]} {incr i} {
                lassign [lindex $shapes $i] shape_layer shape_rect
                if {$shape_layer eq $pin_layer && [overlaps $shape_rect $pin_rect]
                    && [find_root parent $i] == [lindex $ring_roots 0]} {
                    set reached 1
                }
            }
        }
        if {!$reached} {
            lappend unreached "$net pad [$inst getName]"
        }
    }
}
if {[llength $unreached] > 0} {
    error "supply pads not joined to the ring:\n[join $unreached \n]"
}

# The straps drawn here never touch a strap of the other net
set faults {}
foreach layer_name {TopMetal1 TopMetal2} {
    set boxes($layer_name) {}
}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
                lappend boxes([[$box getTechLayer] getName]) [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach layer_name {TopMetal1 TopMetal2} {
    set spacing [[$tech findLayer $layer_name] getSpacing]
    foreach first $boxes($layer_name) {
        lassign $first net_a ax0 ay0 ax1 ay1
        if {$net_a ne "VDD"} {
            continue
        }
        foreach second $boxes($layer_name) {
            lassign $second net_b bx0 by0 bx1 by1
            if {$net_b eq "VSS" && $ax1 + $spacing > $bx0 && $bx1 + $spacing > $ax0
                && $ay1 + $spacing > $by0 && $by1 + $spacing > $ay0} {
                lappend faults "$layer_name VDD ([um $ax0] [um $ay0]) too close to VSS ([um $bx0] [um $by0])"
            }
        }
    }
}
if {[llength $faults] > 0} {
    error "supply shapes too close:\n[join [lrange $faults 0 19] \n]"
}

# TopMetal2 lines wider than 5 um keep 5 um to any neighbour that runs
# beside them for over 50 um (TM2.bR).
set tm2_faults [tm2_spacing_faults]
if {[llength $tm2_faults] > 0} {
    error "TopMetal2 spacing:\n[join [lrange $tm2_faults 0 19] \n]"
}

set report [open $report_dir/4_pdn.rpt w]
puts $report [format "%-24s %s" "ring"            "VSS inside, VDD outside, $ring_width um lines, $ring_spacing um apart, $ring_core_offset um from the core"]
puts $report [format "%-24s %s" "TopMetal1 straps" "$strap_width_tm1 um, $strap_pitch um pitch, upright"]
puts $report [format "%-24s %s" "TopMetal2 straps" "$strap_width_tm2 um, $strap_pitch um pitch, level"]
puts $report [format "%-24s %s" "Metal5 macro straps" "$macro_strap_width um, $macro_strap_pitch um pitch"]
puts $report [format "%-24s %s" "core supply pads"   [llength $supply_pads]]
puts $report [format "%-24s %s" "TopMetal2 spacing"  "clean"]
close $report

save_stage 4_pdn
