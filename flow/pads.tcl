# ------------------------------------------------------------------
# pads.tcl    Pad ring, corners, fillers and bond pads
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]
lassign [core_outline] x0 y0 x1 y1 xn yn
set die        [$block getDieArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]

# The pad supply rails join by abutment, so they get their nets first
connect_supplies

# ---- Pad rows --------------------------------------------------------

set pad_offset [expr {$sealring_space + $bondpad_size}]
make_fake_io_site -name pad_site        -width 1           -height $pad_depth
make_fake_io_site -name pad_corner_site -width $pad_depth  -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site \
              -corner_site pad_corner_site -offset $pad_offset

set row_start [expr {$pad_offset + $pad_depth}]
set row_end(north) [expr {$die_width  - $row_start}]
set row_end(south) [expr {$die_width  - $row_start}]
set row_end(west)  [expr {$die_height - $row_start}]
set row_end(east)  [expr {$die_height - $row_start}]

# ==================================================================
# Pad positions
# ==================================================================

set pad_width 80.0

# Free supply pads of each kind, taken in name order
foreach kind [array names pad_masters] {
    set free($kind) [supply_pads $pad_masters($kind)]
}

proc pad_instance {entry} {
    global free
    if {[info exists free($entry)]} {
        if {[llength $free($entry)] == 0} {
            error "no $entry pad left for the pad order"
        }
        set name [lindex $free($entry) 0]
        set free($entry) [lrange $free($entry) 1 end]
        return $name
    }
    return [[find_signal_pad $entry] getName]
}

# Evenly spaced positions for a list of entries between two coordinates
proc spread {entries from to} {
    set count [llength $entries]
    if {$count == 0} {
        return {}
    }
    set pitch [expr {($to - $from) / $count}]
    if {$pitch < $::pad_width} {
        error "[llength $entries] pads do not fit between $from and $to um"
    }
    set placed {}
    for {set i 0} {$i < $count} {incr i} {
        lappend placed [lindex $entries $i] \
            [expr {floor($from + $i * $pitch + ($pitch - $::pad_width) / 2.0)}]
    }
    return $placed
}

proc is_core_supply {entry} {
    return [expr {$entry eq "VDD" || $entry eq "VSS"}]
}

proc is_io_supply {entry} {
    return [expr {$entry eq "IOVDD" || $entry eq "IOVSS"}]
}

# Core supply pads stand where the ring can reach them: beyond its
# outer line at the notch's west edge, with room for one spacing.
set ring_reach [expr {$ring_core_offset + 2 * $ring_width + $ring_spacing + 10.0}]

set positions(north) [spread $pad_row(north) $row_start $row_end(north)]
set positions(west)  [spread $pad_row(west)  $row_start $row_end(west)]

if {$notch_fraction > 0.0} {
    # South: signals in front of the west arm, core supplies packed just
    # past the notch's west edge, I/O supplies over the rest of the notch.
    set signals {}
    set core_supplies {}
    set io_supplies {}
    foreach entry $pad_row(south) {
        if {[is_core_supply $entry]} {
            lappend core_supplies $entry
        } elseif {[is_io_supply $entry]} {
            lappend io_supplies $entry
        } else {
            lappend signals $entry
        }
    }
    set positions(south) [spread $signals $row_start $xn]
    set next [expr {ceil($xn + $ring_reach)}]
    foreach entry $core_supplies {
        lappend positions(south) $entry $next
        set next [expr {$next + $pad_width + $pad_supply_gap}]
    }
    lappend positions(south) {*}[spread $io_supplies $next $row_end(south)]

    # East: I/O supplies in front of the notch, core supplies in front of
    # the north arm.
    set io_supplies {}
    set core_supplies {}
    foreach entry $pad_row(east) {
        if {[is_core_supply $entry]} {
            lappend core_supplies $entry
        } else {
            lappend io_supplies $entry
        }
    }
    set positions(east) [concat \
        [spread $io_supplies   $row_start [expr {$yn - $ring_reach}]] \
        [spread $core_supplies [expr {$yn + $ring_reach}] $row_end(east)]]
} else {
    # The ring runs round the whole rectangle, so every pad of a side
    # takes its place in the row's order, evenly spread.
    set positions(south) [spread $pad_row(south) $row_start $row_end(south)]
    set positions(east)  [spread $pad_row(east)  $row_start $row_end(east)]
}

# ==================================================================
# Ring
# ==================================================================

set row_name(north) IO_NORTH
set row_name(south) IO_SOUTH
set row_name(west)  IO_WEST
set row_name(east)  IO_EAST

set pad_sides {}
foreach side {north west south east} {
    foreach {entry location} $positions($side) {
        set name [pad_instance $entry]
        place_pad -row $row_name($side) -location $location $name
        lappend pad_sides $name $side
    }
}

foreach kind [array names free] {
    if {[llength $free($kind)] > 0} {
        error "$kind pads without a place: $free($kind)"
    }
}

place_corners $pad_corner
foreach side {north west south east} {
    place_io_fill -row $row_name($side) {*}$pad_fillers
}
connect_by_abutment

set pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pads [$inst getName]
    }
}
place_bondpad -bond $pad_bond -offset [list 5.0 [expr {-$bondpad_size}]] $pads
remove_io_rows

# The bond pads give each port a pin on the top metal. Signal ports
# move down to the highest signal layer, which the bond pad also holds,
# so that no signal stands above Metal5.
set top_signal [[ord::get_db_tech] findLayer $max_signal_layer]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ne "SIGNAL"} {
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $bpin
    }
    foreach box $boxes {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $top_signal {*}$box
        $bpin setPlacementStatus FIRM
    }
}

# ---- Checks ----------------------------------------------------------

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] && ![$inst isPlaced]} {
        error "pad [$inst getName] is not placed"
    }
}

set report [open $report_dir/2_pads.rpt w]
foreach {name side} $pad_sides {
    set inst [$block findInst $name]
    puts $report [format "%-24s %-6s %-26s %9.2f %9.2f %s" $name $side \
        [[$inst getMaster] getName] [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]] [$inst getOrient]]
}
close $report

save_stage 2_pads
