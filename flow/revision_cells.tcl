# ------------------------------------------------------------------
# revision_cells.tcl    Revision-code cells beside their loads, fixed
# ------------------------------------------------------------------

set block [ord::get_db_block]
lassign [core_outline] x0 y0
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# Bits by code: the buffer of each bit and the two ties of its wrapper
set codes {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(.*)\.g_bit\[(\d+)\]\.u_cell$} $name -> code bit]} {
        continue
    }
    set cells {}
    foreach part {u_tie_high u_cell u_tie_low} {
        set cell [$block findInst [string map {[ \\[ ] \\]} "$code.g_bit\[$bit\].$part"]]
        if {$cell eq "NULL"} {
            error "revision_cells: $code bit $bit has no $part"
        }
        lappend cells $cell
    }
    if {[lmap cell $cells {[$cell getMaster] getName}] ne $revision_cells} {
        error "revision_cells: $code bit $bit is not built of $revision_cells"
    }
    dict set codes $code $bit $cells
}
if {[dict size $codes] == 0} {
    error "revision_cells: no revision cells in the netlist"
}

# Fixed cells already placed, as boxes in um
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && [[$inst getMaster] isCore]} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}

proc overlaps_fixed {bx0 by0 bx1 by1} {
    foreach box $::fixed_boxes {
        lassign $box fx0 fy0 fx1 fy1
        if {$bx1 > $fx0 + 1e-3 && $bx0 < $fx1 - 1e-3 && $by1 > $fy0 + 1e-3 && $by0 < $fy1 - 1e-3} {
            return 1
        }
    }
    return 0
}

# ==================================================================
# Placement
# ==================================================================

# The bits of one code stand in consecutive rows, one bit a row, at the
# mean position of the logic that reads them. Each row holds the bit's
# tie-high cell, its buffer and its tie-low cell, abutted.
set record [open $build_dir/revision_cells.txt w]
puts $record "# code bit instance master x_um y_um orient"
dict for {code bits} $codes {
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    dict for {bit cells} $bits {
        foreach iterm [[[[lindex $cells 1] findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set box [[$iterm getInst] getBBox]
                set sum_x [expr {$sum_x + [um [$box xMin]] + [um [$box getDX]] / 2.0}]
                set sum_y [expr {$sum_y + [um [$box yMin]] + [um [$box getDY]] / 2.0}]
                incr loads
            }
        }
    }
    if {$loads == 0} {
        error "revision_cells: nothing reads $code"
    }
    set width 0.0
    foreach cell [lindex [dict values $bits] 0] {
        set width [expr {$width + [um [[$cell getMaster] getWidth]]}]
    }
    set count [dict size $bits]
    set left [snap_down [expr {$sum_x / $loads - $width / 2.0}] $site_width $x0]
    set bottom [snap_down [expr {$sum_y / $loads - $count * $row_height / 2.0}] $row_height $y0]

    # The nearest free place, in steps of a block width and of a row,
    # where every row reaches and no fixed cell stands
    set step_x [snap_up [expr {$width + 2 * $site_width}] $site_width]
    set candidates {}
    for {set i -20} {$i <= 20} {incr i} {
        for {set j -20} {$j <= 20} {incr j} {
            lappend candidates [list [expr {abs($i) * $step_x + abs($j) * $row_height}] $i $j]
        }
    }
    set free 0
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance i j
        set x [expr {$left + $i * $step_x}]
        set y_base [expr {$bottom + $j * $row_height}]
        set free 1
        for {set k 0} {$k < $count && $free} {incr k} {
            set y [expr {$y_base + $k * $row_height}]
            set row_found 0
            foreach row [$block getRows] {
                set box [$row getBBox]
                if {abs([um [$box yMin]] - $y) < 1e-3 && [um [$box xMin]] <= $x + 1e-3
                    && [um [$box xMax]] >= $x + $width - 1e-3} {
                    set row_found 1
                    break
                }
            }
            if {!$row_found || [overlaps_fixed $x $y [expr {$x + $width}] [expr {$y + $row_height}]]} {
                set free 0
            }
        }
        if {$free} {
            set left $x
            set bottom $y_base
            break
        }
    }
    if {!$free} {
        error "revision_cells: no free place for $code"
    }

    set k 0
    foreach bit [lsort -integer [dict keys $bits]] {
        set y [expr {$bottom + $k * $row_height}]
        set orient R0
        foreach row [$block getRows] {
            if {abs([um [[$row getBBox] yMin]] - $y) < 1e-3} {
                set orient [$row getOrient]
            }
        }
        set x $left
        foreach cell [dict get $bits $bit] {
            $cell setOrient $orient
            $cell setLocation [dbu $x] [dbu $y]
            $cell setPlacementStatus FIRM
            $cell setDoNotTouch 1
            puts $record [format "%s %d %s %s %.3f %.3f %s" $code $bit [string map {\\ ""} [$cell getName]] \
                [[$cell getMaster] getName] $x $y $orient]
            set x [expr {$x + [um [[$cell getMaster] getWidth]]}]
        }
        lappend fixed_boxes [list $left $y $x [expr {$y + $row_height}]]
        incr k
    }
    puts [format "revision_cells: %s, %d bits at (%.2f %.2f) um" $code $count $left $bottom]
}
close $record
