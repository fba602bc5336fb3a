# ------------------------------------------------------------------
# eco_route.tcl    Changed nets and incremental routing of an ECO
# ------------------------------------------------------------------

# A script that sources this file has common.tcl and corners.tcl loaded
# and a routed database read. It calls eco_begin before its first edit
# and eco_route after its last one.

namespace eval eco_state {
    variable pins  [dict create]
    variable cells [dict create]
    variable fill  [dict create]
    variable taken {}
}

# ==================================================================
# Start snapshot
# ==================================================================

# Pins of a net as {instance pin} pairs, ports with an empty instance
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list {} [$bterm getName]]
    }
    return [lsort $pins]
}

proc eco_snapshot {} {
    set block [ord::get_db_block]
    set eco_state::pins [dict create]
    set eco_state::cells [dict create]
    set eco_state::fill [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set eco_state::pins [$net getName] [eco_net_pins $net]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            dict set eco_state::fill [$inst getName] [$master getName]
        } else {
            dict set eco_state::cells [$inst getName] [$master getName]
        }
    }
    puts "eco: [dict size $eco_state::pins] nets and [dict size $eco_state::cells] cells at the start"
}

# The incremental global route follows every edit made after this call
proc eco_begin {} {
    eco_snapshot
    global_route -start_incremental
}

proc eco_is_start_cell {name} {
    return [dict exists $eco_state::cells $name]
}

# ==================================================================
# Changed nets
# ==================================================================

# Signal nets that are new or whose pins differ from the start
proc eco_changed_nets {} {
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $eco_state::pins $name] || [dict get $eco_state::pins $name] ne [eco_net_pins $net]} {
            lappend changed $name
        }
    }
    return $changed
}

proc eco_unroute {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Start cells that kept their place but not all of their connections
proc eco_rewired_cells {} {
    set block [ord::get_db_block]
    set touched [dict create]
    dict for {name start_pins} $eco_state::pins {
        set net [$block findNet $name]
        set final_pins [expr {$net eq "NULL" ? {} : [eco_net_pins $net]}]
        if {$final_pins eq $start_pins} {
            continue
        }
        foreach pin [concat $start_pins $final_pins] {
            if {[lsearch -exact $start_pins $pin] < 0 || [lsearch -exact $final_pins $pin] < 0} {
                dict set touched [lindex $pin 0] 1
            }
        }
    }
    set rewired {}
    foreach name [dict keys $touched] {
        if {$name ne {} && [eco_is_start_cell $name] && [$block findInst $name] ne "NULL"} {
            lappend rewired $name
        }
    }
    return [lsort $rewired]
}

# ==================================================================
# Placement
# ==================================================================

# Legalizes the cells that the ECO added, with every start cell locked
proc eco_legalize {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[eco_is_start_cell [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# ==================================================================
# Fill
# ==================================================================

# Fill comes out so that the legalizer sees the free sites, and goes
# back under its own names wherever no added cell now stands.
proc eco_take_fill {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} {
            lassign [$inst getLocation] x y
            lappend eco_state::taken [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
            odb::dbInst_destroy $inst
        }
    }
}

# Boxes of the cells that the ECO added, by the bottom of their row
proc eco_added_boxes {} {
    set boxes [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || ![$master isCore] || [eco_is_start_cell [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend boxes [$box yMin] [list [$box xMin] [$box xMax]]
    }
    return $boxes
}

proc eco_overlaps {boxes x0 y0 x1} {
    if {![dict exists $boxes $y0]} {
        return 0
    }
    foreach span [dict get $boxes $y0] {
        lassign $span bx0 bx1
        if {$bx0 < $x1 && $x0 < $bx1} {
            return 1
        }
    }
    return 0
}

proc eco_return_fill {fill_cells prefix} {
    if {[llength $eco_state::taken] == 0} {
        return
    }
    if {[llength $fill_cells] == 0} {
        error "eco: fill was taken out and no fill cells are given"
    }
    set block [ord::get_db_block]
    set db [ord::get_db]
    set boxes [eco_added_boxes]
    set returned 0
    foreach item $eco_state::taken {
        lassign $item name master_name x y orient
        set master [$db findMaster $master_name]
        if {[eco_overlaps $boxes $x $y [expr {$x + [$master getWidth]}]]} {
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr returned
    }
    puts "eco: $returned of [llength $eco_state::taken] fill cells returned"
    set eco_state::taken {}
    filler_placement -prefix $prefix $fill_cells
    connect_supplies
    check_supply_pins
}

# The router may place antenna diodes on fill. Such fill goes, and the
# gaps are filled again.
proc eco_clear_fill {fill_cells prefix} {
    set boxes [eco_added_boxes]
    set covered {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isFiller]} {
            continue
        }
        set box [$inst getBBox]
        if {[eco_overlaps $boxes [$box xMin] [$box yMin] [$box xMax]]} {
            lappend covered $inst
        }
    }
    foreach inst $covered {
        odb::dbInst_destroy $inst
    }
    if {[llength $covered] > 0} {
        if {[llength $fill_cells] == 0} {
            error "eco: [llength $covered] fill cells lie under added cells and no fill cells are given"
        }
        filler_placement -prefix $prefix $fill_cells
        connect_supplies
    }
    return [llength $covered]
}

# ==================================================================
# Incremental route
# ==================================================================

# Nets whose pins changed lose their wires and get new guides; the
# detailed route then works on them around the standing wires. With no
# diode given, antennas are repaired with metal alone, as a metal-only
# ECO needs; a diode that the router still adds shows in the record as
# an added cell. Returns the changed nets, the router's violations, the
# antenna violations left and the antenna rounds run.
proc eco_route {args} {
    set defaults {
        -diode             {}
        -ratio_margin      0
        -rounds            3
        -fill_cells        {}
        -fill_prefix       ECO_FILLER_
        -drc_report        eco_drc.rpt
        -congestion_report {}
        -bottom_layer      Metal1
        -top_layer         Metal5
    }
    dict for {option value} [dict merge $defaults $args] {
        if {![dict exists $defaults $option]} {
            error "eco_route: unknown option $option"
        }
        set [string range $option 1 end] $value
    }

    set changed [eco_changed_nets]
    eco_unroute $changed
    puts "eco: [llength $changed] nets with changed pins lose their wires"

    if {$congestion_report ne {}} {
        global_route -end_incremental -congestion_report_file [file normalize $congestion_report]
    } else {
        global_route -end_incremental
    }

    set repair [list repair_antennas {*}$diode -ratio_margin $ratio_margin]
    if {$diode eq {}} {
        lappend repair -jumper_only
    }
    {*}$repair
    if {$diode ne {}} {
        eco_legalize
    }
    eco_return_fill $fill_cells $fill_prefix

    set route [list detailed_route -output_drc $drc_report \
                   -bottom_routing_layer $bottom_layer \
                   -top_routing_layer $top_layer \
                   -verbose 1]
    {*}$route

    # Antenna rounds: repair, then route again, while violations stay
    set round 0
    set antennas [check_antennas]
    while {$antennas > 0 && $round < $rounds} {
        incr round
        puts "eco: antenna round $round on $antennas violations"
        if {$diode ne {}} {
            eco_take_fill
            {*}$repair
            eco_legalize
            eco_return_fill $fill_cells $fill_prefix
        } else {
            {*}$repair
        }
        {*}$route
        set antennas [check_antennas]
    }

    set cleared [eco_clear_fill $fill_cells $fill_prefix]
    puts "eco: $cleared fill cells under router diodes removed"

    set violations [router_violations $drc_report]
    puts "eco: [llength $changed] nets rerouted, $violations router violations, $antennas antenna violations after $round antenna rounds"
    return [dict create nets $changed violations $violations antennas $antennas rounds $round]
}

# ==================================================================
# Record
# ==================================================================

# Cells added, removed and rewired, fill removed and nets changed, one
# a line, for the ECO's report and the frozen list of its sign-off
proc eco_write_record {path changed} {
    set block [ord::get_db_block]
    set record [open $path w]
    puts $record "# ECO cells and nets (generated by flow/eco_route.tcl)"
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isFiller] && ![eco_is_start_cell [$inst getName]]} {
            puts $record "added [$inst getName] [$master getName]"
        }
    }
    dict for {name master} $eco_state::cells {
        if {[$block findInst $name] eq "NULL"} {
            puts $record "removed $name $master"
        }
    }
    foreach name [eco_rewired_cells] {
        puts $record "rewired $name [dict get $eco_state::cells $name]"
    }
    dict for {name master} $eco_state::fill {
        if {[$block findInst $name] eq "NULL"} {
            puts $record "fill_removed $name"
        }
    }
    foreach name $changed {
        puts $record "changed_net $name"
    }
    close $record
}
