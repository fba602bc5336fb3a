# ------------------------------------------------------------------
# check_floorplan.tcl    Placed design against the floorplan targets
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage     [env_or FLOW_STAGE 5_place]
set edit      [env_or FLOW_CHECK_EDIT ""]
set interface [env_or FLOW_INTERFACE doc/interface.rst]

read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# A test case edits the design here, to show that the checks fail
if {$edit ne ""} {
    source $edit
}

set outline [core_outline]
lassign $outline x0 y0 x1 y1 xn yn
set results {}

# A run may be held to some of the checks, such as the final layout's,
# where the routed wires are the sign-off command's to judge
set only [env_or FLOW_CHECK_ONLY ""]

proc wanted {name} {
    return [expr {$::only eq "" || $name in $::only}]
}

proc result {name faults {detail ""}} {
    if {![wanted $name]} {
        return
    }
    if {[llength $faults] == 0} {
        lappend ::results [list PASS $name $detail]
    } else {
        set shown [lrange $faults 0 9]
        if {[llength $faults] > 10} {
            lappend shown "... [expr {[llength $faults] - 10}] more"
        }
        lappend ::results [list FAIL $name "[llength $faults] faults\n    [join $shown "\n    "]"]
    }
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc physical_only {master} {
    return [regexp {^sg13g2_(fill|decap)} [$master getName]]
}

# ==================================================================
# Utilization over the L
# ==================================================================

set cell_area  0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![physical_only $master]} {
        set cell_area [expr {$cell_area + $area}]
        if {[string match spare_g* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
        }
    }
}
set utilization [expr {($cell_area + $macro_area) / [l_area $outline]}]

# The outline is sized for the target, so a placed design far off it
# means the outline or the netlist has moved.
set tolerance 0.015
set faults {}
if {abs($utilization - $target_utilization) > $tolerance} {
    lappend faults [format "utilization %.2f %% against %.1f %% +- %.1f" \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $tolerance}]]
}
result utilization $faults [format "%.2f %% of %.0f um2, %.2f %% without the %.0f um2 of spare groups" \
    [expr {100 * $utilization}] [l_area $outline] \
    [expr {100 * ($cell_area + $macro_area - $spare_area) / [l_area $outline]}] $spare_area]

# ==================================================================
# Outline
# ==================================================================

# Every cell, macro and row lies inside the die's core: the L keeps its
# notch empty, and both dies hold the size that their settings give.
set faults {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {([$master isCore] || [$master isBlock]) && ![inside_l $outline {*}[box_um [$inst getBBox]]]} {
        lappend faults "[$inst getName] outside the core ([box_um [$inst getBBox]])"
    }
}
foreach row [$block getRows] {
    if {![inside_l $outline {*}[box_um [$row getBBox]]]} {
        lappend faults "row [$row getName] outside the core"
    }
}

if {$notch_fraction > 0.0} {
    set shape [format "L-shaped, notch %.2f x %.2f um" [expr {$x1 - $xn}] [expr {$yn - $y0}]]
} else {
    set shape "rectangular"
}
foreach {name value setting} [list width [expr {$x1 - $x0}] $core_width height [expr {$y1 - $y0}] $core_height] {
    if {[string is double -strict $setting] && abs($value - $setting) > 0.5} {
        lappend faults [format "core %s %.2f um against %s um in the settings" $name $value $setting]
    }
}

set die [$block getDieArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]
foreach {name value expected} [list width $die_width [expr {ceil($x1 + $core_margin)}] \
                                    height $die_height [expr {ceil($y1 + $core_margin)}]] {
    if {abs($value - $expected) > 1e-6} {
        lappend faults [format "die %s %.2f um against %.2f um from the core and margins" $name $value $expected]
    }
}
result outline $faults [format "%s core %.2f x %.2f um, die %.0f x %.0f um (%.4g um2)" $shape \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}] $die_width $die_height [expr {$die_width * $die_height}]]

# ==================================================================
# Macros
# ==================================================================

result macros [macro_faults] "inside the core, on grid, apart, oriented as planned"

# Side of the macro that holds its signal pins
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0 - ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0 - ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    set mean_x [expr {$sum_x / $count / [$box getDX]}]
    set mean_y [expr {$sum_y / $count / [$box getDY]}]
    if {abs($mean_y) >= abs($mean_x)} {
        return [expr {$mean_y > 0 ? "north" : "south"}]
    }
    return [expr {$mean_x > 0 ? "east" : "west"}]
}

set faults {}
foreach {name planned orient} $macro_plan {
    set side [pin_side [find_macro $name]]
    if {$side ne $planned} {
        lappend faults "$name has its pins on the $side, planned $planned"
    }
}
result macro_pins $faults "pin edges face the logic"

# The accumulator rows face each other across the channel, each lower
# macro right under its upper partner, and the gaps between the macros
# of a row hold no rows and no cells: they carry the wires that cross.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set faults {}
set gaps {}
foreach upper {u_acc0 u_acc1 u_acc2} lower {u_acc3 u_acc4 u_acc5} {
    lassign [box_um [[find_macro $upper] getBBox]] ux0 uy0 ux1 uy1
    lassign [box_um [[find_macro $lower] getBBox]] lx0 ly0 lx1 ly1
    if {abs($ux0 - $lx0) > 1e-6} {
        lappend faults "$lower at x $lx0 is not under $upper at x $ux0"
    }
    set channel [expr {$uy0 - $ly1}]
    if {abs($channel - $acc_channel) > $row_height} {
        lappend faults [format "%s and %s are %.2f um apart, planned %.1f" $upper $lower $channel $acc_channel]
    }
}
foreach macro_row {{u_acc0 u_acc1 u_acc2} {u_acc3 u_acc4 u_acc5}} {
    foreach west [lrange $macro_row 0 end-1] east [lrange $macro_row 1 end] {
        lassign [box_um [[find_macro $west] getBBox]] - gy0 gx0 gy1
        lassign [box_um [[find_macro $east] getBBox]] gx1
        if {$gx1 > $gx0} {
            lappend gaps [list "$west-$east" $gx0 $gy0 $gx1 $gy1]
        }
    }
}
proc in_gap {gap bx0 by0 bx1 by1} {
    lassign $gap name gx0 gy0 gx1 gy1
    return [expr {$bx1 > $gx0 + 1e-6 && $bx0 < $gx1 - 1e-6 && $by1 > $gy0 + 1e-6 && $by0 < $gy1 - 1e-6}]
}
foreach gap $gaps {
    foreach row [$block getRows] {
        if {[in_gap $gap {*}[box_um [$row getBBox]]]} {
            lappend faults "row [$row getName] in the gap [lindex $gap 0]"
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isCore] && [in_gap $gap {*}[box_um [$inst getBBox]]]} {
            lappend faults "[$inst getName] in the gap [lindex $gap 0]"
        }
    }
}
result acc_rows $faults [format "facing across %.1f um, gaps free" $acc_channel]

# No standard cell inside a macro's halo
set halo_boxes {}
foreach inst [macro_instances] {
    lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
    lappend halo_boxes [list [$inst getName] [expr {$bx0 - $macro_halo + 0.01}] [expr {$by0 - $macro_halo + 0.01}] \
                                             [expr {$bx1 + $macro_halo - 0.01}] [expr {$by1 + $macro_halo - 0.01}]]
}
set faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
        continue
    }
    lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
    foreach halo $halo_boxes {
        lassign $halo macro hx0 hy0 hx1 hy1
        if {$cx1 > $hx0 && $cx0 < $hx1 && $cy1 > $hy0 && $cy0 < $hy1} {
            lappend faults "[$inst getName] in the halo of $macro"
        }
    }
}
result halos $faults "$macro_halo um around every macro"

# ==================================================================
# Pads
# ==================================================================

proc pad_side {inst} {
    lassign [box_um [$inst getBBox]] px0 py0 px1 py1
    if {$py0 >= $::y1} {
        return north
    } elseif {$py1 <= $::y0} {
        return south
    } elseif {$px1 <= $::x0} {
        return west
    } elseif {$px0 >= $::x1} {
        return east
    }
    return core
}

# Sides of the signal pads, from the pin table of the interface
set side_name(N) north
set side_name(S) south
set side_name(W) west
set side_name(E) east
set planned_sides {}
if {![file exists $interface]} {
    error "no interface document: $interface"
}
set channel [open $interface]
foreach text [split [read $channel] \n] {
    if {[regexp {^\s*``(\w+)(\[(\d+):(\d+)\])?``\s+(in|out|inout)\s+([NSWE])\s} $text -> port bus high low dir side]} {
        if {$bus eq ""} {
            lappend planned_sides $port $side_name($side)
        } else {
            for {set i $low} {$i <= $high} {incr i} {
                lappend planned_sides "$port\[$i\]" $side_name($side)
            }
        }
    }
}
close $channel

set faults {}
if {[llength $planned_sides] != 66} {
    lappend faults "the interface lists [expr {[llength $planned_sides] / 2}] signal pads, not 33"
}
foreach {port side} $planned_sides {
    if {[catch {find_signal_pad $port} inst]} {
        lappend faults $inst
        continue
    }
    set placed [pad_side $inst]
    if {$placed ne $side} {
        lappend faults "$port is on the $placed side, the interface puts it $side"
    }
}

# Supply pads: one of each kind on every side, core supplies on all
foreach side {north south west east} {
    foreach kind {VDD VSS IOVDD IOVSS} {
        set count($side,$kind) 0
    }
}
set pads_by_side {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach kind {VDD VSS IOVDD IOVSS} {
        if {$master eq $pad_masters($kind)} {
            incr count([pad_side $inst],$kind)
        }
    }
    if {[[$inst getMaster] isPad]} {
        lappend pads_by_side [list [pad_side $inst] [$inst getName] $master {*}[box_um [$inst getBBox]]]
    }
}
foreach side {north south west east} {
    foreach kind {VDD VSS IOVDD IOVSS} {
        if {$count($side,$kind) == 0} {
            lappend faults "no $kind pad on the $side side"
        }
    }
}

# Two supply pads never abut: a filler stands between them
foreach first $pads_by_side {
    foreach second $pads_by_side {
        lassign $first side_a name_a master_a ax0 ay0 ax1 ay1
        lassign $second side_b name_b master_b bx0 by0 bx1 by1
        if {$side_a ne $side_b || [string compare $name_a $name_b] >= 0} {
            continue
        }
        if {![regexp {IOPad(IO)?V(dd|ss)$} $master_a] || ![regexp {IOPad(IO)?V(dd|ss)$} $master_b]} {
            continue
        }
        if {abs($ax1 - $bx0) < 0.01 || abs($bx1 - $ax0) < 0.01 || abs($ay1 - $by0) < 0.01 || abs($by1 - $ay0) < 0.01} {
            if {($ax1 > $bx0 && $ax0 < $bx1) || ($ay1 > $by0 && $ay0 < $by1)} {
                lappend faults "supply pads $name_a and $name_b abut"
            }
        }
    }
}
result pads $faults "[expr {[llength $planned_sides] / 2}] signal pads on their sides, supplies on every side"

# ==================================================================
# Routing layers
# ==================================================================

set faults {}
set top_level [[$tech findLayer Metal5] getRoutingLevel]
foreach {setting layer_name} [list min_signal_layer $min_signal_layer max_signal_layer $max_signal_layer min_route_layer $min_route_layer] {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_level} {
        lappend faults "$setting is $layer_name, outside Metal1 to Metal5"
    }
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend faults "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [expr {[wanted routing_layers] ? [$block getNets] : {}}] {
    set name [$net getName]
    if {[$net isSpecial]} {
        if {$name in {VDD VSS IOVDD IOVSS}} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                lappend faults "special wire of signal net $name on [[$box getTechLayer] getName]"
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] ne "END_DECODE"} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend faults "$name routed on [$layer getName]"
            break
        }
    }
}
result routing_layers $faults "signals on $min_signal_layer to $max_signal_layer, TopMetal1 and TopMetal2 for supplies"

# ==================================================================
# Scan chains
# ==================================================================

set chain_count 8

# Chains are traced backwards, from the scan_out pad to the scan_in pad,
# so that every net has one driver to follow. Buffers, delay cells and
# inverter pairs that repair put on the way, the lockup latches and the
# output gate are passed through.
proc through {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
        return [$inst findITerm A]
    }
    if {[regexp {^sg13g2_dllrq} $master]} {
        return [$inst findITerm D]
    }
    return NULL
}

# Where a pin's value comes from: {pad PORT}, {cell INST PIN} or {none},
# with the number of inverters passed
proc source_of {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 200} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list none]
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            return [list none]
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isPad]} {
            set port [string map {\\ ""} [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]]
            return [list pad $port $inverted]
        }
        set next [through $inst]
        if {$next eq "NULL"} {
            return [list cell $inst [[$driver getMTerm] getName] $inverted]
        }
        if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        set iterm $next
    }
    return [list none]
}

# Follows chain k back from the pad of scan_out[k] to that of scan_in[k].
# Returns its scan flops, first to last, and a fault, if any.
proc trace_chain {k} {
    set pin [[find_signal_pad "scan_out\[$k\]"] findITerm c2p]
    set flops {}
    set source [source_of $pin]
    set gate_input NULL
    if {[lindex $source 0] eq "cell"} {
        # The output gate, in whatever form repair left it: one input
        # from test_mode, the other from the chain
        set gate [lindex $source 1]
        set inputs {}
        set gated 0
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[lrange [source_of $iterm] 0 1] eq {pad test_mode}} {
                set gated 1
            } else {
                lappend inputs $iterm
            }
        }
        if {$gated && [llength $inputs] == 1} {
            set gate_input [lindex $inputs 0]
        }
    }
    if {$gate_input eq "NULL"} {
        return [list {} "chain $k has no output gate with test_mode before scan_out\[$k\]"]
    }
    set source [source_of $gate_input]
    while {[llength $flops] < 100000} {
        lassign $source kind inst pin inverted
        if {$kind eq "pad"} {
            if {$inst ne "scan_in\[$k\]"} {
                return [list $flops "chain $k starts at $inst"]
            }
            return [list [lreverse $flops] ""]
        }
        if {$kind ne "cell" || $pin ne "Q" || [$inst findITerm SCD] eq "NULL" || $inverted} {
            return [list $flops "chain $k is broken after [llength $flops] flops"]
        }
        lappend flops [$inst getName]
        set source [source_of [$inst findITerm SCD]]
    }
    return [list $flops "chain $k does not end"]
}

set faults {}
set stitched [file exists $flow_dir/scan_stitch.tcl]
set lengths {}
if {$stitched} {
    set on_chain {}
    for {set k 0} {$k < $chain_count} {incr k} {
        lassign [trace_chain $k] flops fault
        if {$fault ne ""} {
            lappend faults $fault
        }
        lappend lengths [llength $flops]
        lappend on_chain {*}$flops
    }
    if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        lappend faults "chains of $lengths flops are not balanced within one flop"
    }
    foreach name $on_chain {
        set seen($name) 1
    }
    foreach inst [$block getInsts] {
        if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]] && ![info exists seen([$inst getName])]} {
            lappend faults "scan flop [$inst getName] is on no chain"
        }
    }
    if {[llength $on_chain] != [llength [array names seen]]} {
        lappend faults "a flop sits on two chains"
    }
    result scan_chains $faults "$chain_count chains of $lengths flops"
} else {
    result scan_chains {} "not stitched in this flow"
}

# ==================================================================
# Spare cells
# ==================================================================

# Group of a spare instance by its name, and the driver of a pin's net
proc spare_group_of {inst} {
    if {[regexp {^(spare_g\d\d)_} [$inst getName] -> group]} {
        return $group
    }
    return ""
}

proc pin_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return NULL
}

# Whether a pin takes the spare clock net, straight or through the
# buffers and pairs of inverters that repair puts on its tree
proc on_spare_clock {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 50} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return 0
        }
        if {[string map {\\ ""} [$net getName]] eq $::spare_clock_net} {
            return [expr {!$inverted}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
            return 0
        }
        if {[string match sg13g2_inv* $master]} {
            set inverted [expr {!$inverted}]
        }
        set iterm [$inst findITerm A]
    }
    return 0
}

# Whether func mode holds a pin low: test_mode and scan_en are 0 there,
# and a tie-low or a floating input gives nothing either
proc static_low_in_func {iterm} {
    set source [source_of $iterm]
    if {[lindex $source 0] eq "none"} {
        return 1
    }
    if {[lindex $source 0] eq "pad"} {
        lassign $source kind port inverted
        return [expr {$port in {test_mode scan_en} && !$inverted}]
    }
    lassign $source kind inst pin inverted
    set master [[$inst getMaster] getName]
    return [expr {($master eq "sg13g2_tielo" && !$inverted) || ($master eq "sg13g2_tiehi" && $inverted)}]
}

set spare_groups {}
foreach inst [$block getInsts] {
    set group [spare_group_of $inst]
    if {$group ne ""} {
        dict lappend spare_groups $group $inst
    }
}

# The insertion's record: place, master and orientation of every cell
set recorded {}
set record_file $build_dir/spare_cells.txt
if {[file exists $record_file]} {
    foreach line [split [read [set channel [open $record_file]]] \n] {
        if {[regexp {^\s*#} $line] || [llength $line] < 6} {
            continue
        }
        lassign $line group name master x y orient
        dict set recorded $name [list $master $x $y $orient]
    }
    close $channel
}

set faults {}
if {[dict size $recorded] == 0} {
    lappend faults "no record of the inserted spare cells in $record_file"
}
set grid [spare_grid]
set group_centres {}
foreach point $grid {
    lassign $point index grid_x grid_y
    set group [spare_group_name $index]
    if {![dict exists $spare_groups $group]} {
        lappend faults "$group is missing"
        continue
    }
    set insts [dict get $spare_groups $group]

    # Complete
    set counts {}
    foreach inst $insts {
        dict incr counts [[$inst getMaster] getName]
    }
    foreach {master_name planned} [concat $spare_group [list $spare_clock_gate 1]] {
        set found [expr {[dict exists $counts $master_name] ? [dict get $counts $master_name] : 0}]
        if {$found != $planned} {
            lappend faults "$group holds $found $master_name, planned $planned"
        }
    }

    # In its place, fixed, and as inserted
    set bx0 1e9
    set by0 1e9
    set bx1 -1e9
    set by1 -1e9
    foreach inst $insts {
        set name [$inst getName]
        lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
        set bx0 [expr {min($bx0, $cx0)}]
        set by0 [expr {min($by0, $cy0)}]
        set bx1 [expr {max($bx1, $cx1)}]
        set by1 [expr {max($by1, $cy1)}]
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        if {![dict exists $recorded $name]} {
            lappend faults "$name was not inserted by the flow"
            continue
        }
        lassign [dict get $recorded $name] master x y orient
        lassign [$inst getLocation] lx ly
        if {[[$inst getMaster] getName] ne $master} {
            lappend faults "$name changed from $master to [[$inst getMaster] getName]"
        }
        if {abs([um $lx] - $x) > 1e-3 || abs([um $ly] - $y) > 1e-3 || [$inst getOrient] ne $orient} {
            lappend faults [format "%s moved from (%.3f %.3f) %s to (%.3f %.3f) %s" $name $x $y $orient [um $lx] [um $ly] [$inst getOrient]]
        }
    }
    set centre_x [expr {($bx0 + $bx1) / 2.0}]
    set centre_y [expr {($by0 + $by1) / 2.0}]
    lappend group_centres [list $centre_x $centre_y]
    if {abs($centre_x - $grid_x) > 2.0 || abs($centre_y - $grid_y) > 4.0} {
        lappend faults [format "%s centred at (%.1f %.1f), grid point (%.1f %.1f)" $group $centre_x $centre_y $grid_x $grid_y]
    }
    if {![inside_l $outline $bx0 $by0 $bx1 $by1]} {
        lappend faults "$group lies outside the core"
    }
    foreach box $halo_boxes {
        lassign $box halo_name hx0 hy0 hx1 hy1
        if {$bx1 > $hx0 && $bx0 < $hx1 && $by1 > $hy0 && $by0 < $hy1} {
            lappend faults "$group lies in a macro halo"
        }
    }

    # Wiring: inputs tied within the group, flops clocked by the group's
    # gate and shifted by scan_en, the gate opened by test_mode and by
    # the spare clock net
    foreach inst $insts {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master] || $name in $spare_cells_used} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                if {[$iterm isOutputSignal] && ![[$inst getMaster] isSequential] && $master ne $spare_clock_gate} {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [llength [$net getITerms]] + [$net getBTermCount] > 1} {
                        lappend faults "$name drives [$net getName]"
                    }
                }
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set driver [pin_driver $iterm]
            set tie [expr {$driver ne "NULL" && [string match sg13g2_tie* [[$driver getMaster] getName]]
                           && [spare_group_of $driver] eq $group}]
            if {$master eq $spare_clock_gate} {
                set good [switch -- $pin {
                    SCE     {on_spare_clock $iterm}
                    GATE    {expr {[source_of $iterm] eq {pad test_mode 0}}}
                    CLK     {expr {[lrange [source_of $iterm] 1 1] eq [$block findInst spare_clock_gate]}}
                    default {expr 0}
                }]
            } elseif {[[$inst getMaster] isSequential]} {
                set good [switch -- $pin {
                    D       {expr {$tie && [[$driver getMaster] getName] eq "sg13g2_tielo"}}
                    RESET_B {expr {$tie && [[$driver getMaster] getName] eq "sg13g2_tiehi"}}
                    CLK     {expr {[lrange [source_of $iterm] 1 1] eq [$block findInst ${group}_clock_gate]}}
                    SCE     {expr {[source_of $iterm] eq {pad scan_en 0}}}
                    SCD     {expr {$driver ne "NULL"}}
                    default {expr 0}
                }]
            } else {
                set good $tie
            }
            if {!$good} {
                lappend faults "$name/$pin is not tied or driven as planned"
            }
        }
    }
}
foreach group [dict keys $spare_groups] {
    if {$group ni [lmap point $grid {spare_group_name [lindex $point 0]}]} {
        lappend faults "$group is not on the grid"
    }
}

# The groups' clock comes from one gate that test_mode and the spare
# clock net open. Once a metal-only change takes it, its enable is the
# change's logic or a tie-high, and its test enable stays on the spare
# clock net or moves to test_mode.
set root [$block findInst spare_clock_gate]
if {$root eq "NULL"} {
    lappend faults "spare_clock_gate is missing"
} elseif {"spare_clock_gate" in $spare_cells_used} {
    if {![on_spare_clock [$root findITerm SCE]] && [source_of [$root findITerm SCE]] ne {pad test_mode 0}} {
        lappend faults "spare_clock_gate's test enable is neither test_mode nor $spare_clock_net"
    }
    if {[static_low_in_func [$root findITerm GATE]]} {
        lappend faults "spare_clock_gate's enable is not driven by logic or a tie-high"
    }
} else {
    if {[source_of [$root findITerm GATE]] ne {pad test_mode 0}} {
        lappend faults "spare_clock_gate is not opened by test_mode"
    }
    if {![on_spare_clock [$root findITerm SCE]]} {
        lappend faults "spare_clock_gate's test enable is not $spare_clock_net"
    }
}
if {$root ne "NULL"} {
    if {[lindex [source_of [$root findITerm CLK]] 0] ne "pad"} {
        lappend faults "spare_clock_gate is not clocked from a clock pad"
    }
}

# Farthest way from a standard-cell site to a group, over every row in
# steps of 10 um, macro halos left out
set reach 0.0
set reach_at {0 0}
if {[llength $group_centres] > 0} {
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
        set y [expr {($ry0 + $ry1) / 2.0}]
        for {set x $rx0} {$x <= $rx1} {set x [expr {$x + 10.0}]} {
            set covered 0
            foreach box $halo_boxes {
                lassign $box halo_name hx0 hy0 hx1 hy1
                if {$x > $hx0 && $x < $hx1 && $y > $hy0 && $y < $hy1} {
                    set covered 1
                    break
                }
            }
            if {$covered} {
                continue
            }
            set nearest 1e9
            foreach centre $group_centres {
                set way [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                set nearest [expr {min($nearest, $way)}]
            }
            if {$nearest > $reach} { set reach $nearest; set reach_at [list $x $y] }
        }
    }
    if {$reach > $spare_reach_limit} {
        lappend faults [format "the site at (%.0f %.0f) lies %.1f um from the nearest group, over %.1f um" \
            {*}$reach_at $reach $spare_reach_limit]
    }
}
result spare_cells $faults [format "%d groups of %d cells on the grid, fixed and tied, farthest site %.1f um at (%.0f %.0f)" \
    [dict size $spare_groups] [expr {[dict size $spare_groups] ? [llength [lindex [dict values $spare_groups] 0]] : 0}] \
    $reach {*}$reach_at]

# ==================================================================
# Scan inputs of the spare flops
# ==================================================================

# A spare clock gate is open in func mode, for timing analysis, when
# one of its enables is not held low there: the spare clock net at its
# test enable, or the enable that a change gave a gate it took.
proc opens_in_func {gate} {
    if {[on_spare_clock [$gate findITerm SCE]] || [on_spare_clock [$gate findITerm GATE]]} {
        return 1
    }
    return [expr {[$gate getName] in $::spare_cells_used
                  && !([static_low_in_func [$gate findITerm GATE]] && [static_low_in_func [$gate findITerm SCE]])}]
}

# A spare flop is clocked in func mode when its group's gate and the
# root gate both open there
proc spare_clocked_in_func {flop} {
    lassign [source_of [$flop findITerm CLK]] kind gate pin inverted
    if {$kind ne "cell" || [[$gate getMaster] getName] ne $::spare_clock_gate || ![opens_in_func $gate]} {
        return 0
    }
    lassign [source_of [$gate findITerm CLK]] kind root pin inverted
    return [expr {$kind eq "cell" && [$root getName] eq "spare_clock_gate" && [opens_in_func $root]}]
}

# Every spare flop's scan input must come, through the buffers and
# lockup latches of its chain, from a flop clocked in func mode: a
# functional flop, or a spare flop clocked as above. Otherwise it is an
# endpoint that no clock reaches once the flop is taken into use.
set faults {}
set spare_flop_count 0
set tree_nets 0
set tree_gates 0
set run_net [$block findNet $spare_clock_net]
if {$run_net eq "NULL"} {
    lappend faults "spare clock net $spare_clock_net is missing"
} else {
    # Its tree keeps the Liberty fanout limit on every net
    set nets [list $run_net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        incr tree_nets
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq $spare_clock_gate && [string match spare_* [$inst getName]]} {
                incr tree_gates
            } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                set out [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            }
        }
        if {$loads > $max_fanout} {
            lappend faults "[$net getName] of the spare clock tree drives $loads pins, over $max_fanout"
        }
    }
}
foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} {
        continue
    }
    incr spare_flop_count
    set name [$inst getName]
    set source [source_of [$inst findITerm SCD]]
    switch -- [lindex $source 0] {
        none {
            lappend faults "$name/SCD has no driver"
        }
        pad {
            lappend faults "$name/SCD comes from port [lindex $source 1], with no clocked driver in func"
        }
        cell {
            lassign $source kind driver pin inverted
            if {![[$driver getMaster] isSequential] || [$driver findITerm CLK] eq "NULL"} {
                lappend faults "$name/SCD is driven by [$driver getName], not a flop"
            } elseif {[string match spare_g* [$driver getName]] && ![spare_clocked_in_func $driver]} {
                lappend faults "$name/SCD is driven by [$driver getName], which has no clock in func"
            }
        }
    }
}
result spare_scan $faults [format "%d spare flops shift from flops clocked in func, %s to %d gates over %d nets of at most %d pins" \
    $spare_flop_count $spare_clock_net $tree_gates $tree_nets $max_fanout]

# ==================================================================
# Unloaded cells
# ==================================================================

# Every logic cell drives a load. Fillers, decaps and antenna diodes have
# no output, the spare set drives nothing on purpose, of each revision
# bit one tie stands unused for the other value, and the nets kept for a
# change (spare_nets) wait for their loads.
set faults {}
if {[wanted unloaded]} {
    foreach inst [$block getInsts] {
        if {[needs_load $inst] && ![drives_load $inst]
                && ![regexp {\.g_bit\\?\[\d+\\?\]\.u_(cell|tie_high|tie_low)$} [$inst getName]]} {
            set kept 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
                        && [string map {\\ ""} [[$iterm getNet] getName]] in $spare_nets} {
                    set kept 1
                }
            }
            if {$kept} {
                continue
            }
            lappend faults "[$inst getName] ([[$inst getMaster] getName]) drives nothing"
        }
    }
}
result unloaded $faults "every standard cell outside the spare set drives a load"

# ==================================================================
# Revision cells
# ==================================================================

# Each bit: tie-high, buffer and tie-low abutted in one row, fixed, the
# buffer fed by one of its own ties and read by the logic. The ties
# must give the codes of this release.
set faults {}
set bit_count 0
foreach {code width value} $revision_codes {
    set found 0
    for {set bit 0} {$bit < $width} {incr bit} {
        set cells {}
        foreach part {u_tie_high u_cell u_tie_low} {
            set cell [$block findInst [string map {[ \\[ ] \\]} "$code.g_bit\[$bit\].$part"]]
            if {$cell eq "NULL"} {
                lappend faults "$code bit $bit has no $part"
                break
            }
            lappend cells $cell
        }
        if {[llength $cells] != 3} {
            continue
        }
        lassign $cells tie_high buffer tie_low
        if {[lmap cell $cells {[$cell getMaster] getName}] ne $revision_cells} {
            lappend faults "$code bit $bit is not built of $revision_cells"
            continue
        }
        set boxes [lmap cell $cells {box_um [$cell getBBox]}]
        for {set k 0} {$k < 2} {incr k} {
            set left [lindex $boxes $k]
            set right [lindex $boxes [expr {$k + 1}]]
            if {abs([lindex $left 2] - [lindex $right 0]) > 1e-3 || abs([lindex $left 1] - [lindex $right 1]) > 1e-3} {
                lappend faults "$code bit $bit cells are not abutted in one row"
                break
            }
        }
        foreach cell $cells {
            if {![$cell isFixed]} {
                lappend faults "[$cell getName] is not fixed"
            }
        }
        set driver [pin_driver [$buffer findITerm A]]
        if {[string map {\\ ""} [$buffer getName]] in $revision_bits_used} {
            if {$driver eq "NULL" || $driver in [list $tie_high $tie_low]} {
                lappend faults "$code bit $bit is taken by a change but not driven by its logic"
            }
            set level -
        } elseif {$driver eq $tie_high} {
            set level 1
        } elseif {$driver eq $tie_low} {
            set level 0
        } else {
            lappend faults "$code bit $bit buffer is fed by neither of its ties"
            continue
        }
        if {$level ne "-" && $level != (($value >> $bit) & 1)} {
            lappend faults "$code bit $bit gives $level, this release's code [format 0x%X $value] needs [expr {($value >> $bit) & 1}]"
        }
        set readers 0
        foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                incr readers
            }
        }
        if {$readers == 0} {
            lappend faults "nothing reads $code bit $bit"
        }
        incr found
    }
    incr bit_count $found
}
foreach name $spare_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        lappend faults "spare net $name is gone or has no driver"
    }
}
result revision_cells $faults "$bit_count bits in place, fixed, giving the codes of this release, [llength $spare_nets] spare net kept"

# ==================================================================
# Verdict
# ==================================================================

set passed 0
set failed 0
set report_name check_floorplan
if {$stage ne "5_place"} {
    set report_name check_floorplan_$stage
}
if {$edit ne ""} {
    set report_name check_floorplan_[file rootname [file tail $edit]]
}
set report [open $report_dir/$report_name.rpt w]
foreach entry $results {
    lassign $entry verdict name detail
    set text [format "%-5s %-15s %s" $verdict $name $detail]
    puts $text
    puts $report $text
    if {$verdict eq "PASS"} {
        incr passed
    } else {
        incr failed
    }
}
puts "$passed passed, $failed failed"
puts $report "$passed passed, $failed failed"
close $report

if {$failed > 0} {
    error "floorplan check failed"
}
