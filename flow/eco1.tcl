# ------------------------------------------------------------------
# eco1.tcl    ECO 1 on the routed layout of release 1.1
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

set base_dir   [env_or ECO_BASE build/flow]
set patch_file [env_or ECO_PATCH [file dirname $build_dir]/patch.tcl]

# ==================================================================
# Start database
# ==================================================================

define_corners slow fast
foreach corner {slow fast} {
    foreach file $corner_libs($corner) {
        read_liberty -corner $corner $file
    }
}
read_db $base_dir/final.odb
set_routing_layers -signal $min_route_layer-$max_signal_layer \
                   -clock  $min_route_layer-$max_signal_layer
source $platform_dir/setRC.tcl
read_tree_sdc
set_dont_use $dont_use_cells

set max_fanout_limit $max_fanout
set_max_fanout $max_fanout [current_design]
set_max_transition $max_data_slew [current_design]
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

set block [ord::get_db_block]
set db [ord::get_db]

# Pins of every net at the start. A net whose pins differ at the end
# loses its wires and is routed again.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

set start_pins [dict create]
set start_cells [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        dict set start_cells [$inst getName] 1
    }
}

global_route -start_incremental

# ==================================================================
# Logic patch
# ==================================================================

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc eco_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no master $name"
    }
    return $master
}

source $patch_file

set new_insts {}

foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [eco_master $master] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [eco_net $net]
    }
    lappend new_insts $inst
}

# New registers keep their RTL names, brackets escaped as in the rest
# of the database. Clock and scan pins are joined below.
set new_registers {}
foreach register $eco_registers {
    lassign $register name master data reset gate q
    set inst [odb::dbInst_create $block [eco_master $master] [string map {[ \\[ ] \\]} $name]]
    [$inst findITerm D] connect [eco_net $data]
    [$inst findITerm RESET_B] connect [eco_net $reset]
    [$inst findITerm Q] connect [eco_net $q]
    lappend new_insts $inst
    lappend new_registers [list $inst $gate]
}

# Changed points take the new logic
set dead_candidates {}
foreach item $eco_reconnect {
    lassign $item name pin net
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $net]
    lappend dead_candidates $old
}
puts "eco: [llength $eco_cells] cells and [llength $eco_registers] registers added, [llength $eco_reconnect] points moved"

# ---- Dead logic ------------------------------------------------------

# A combinational cell whose outputs reach nothing is removed, and the
# drivers of its inputs are looked at in turn. Registers, clock gates,
# pads, macros and cells without outputs stay.
proc net_is_read {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INOUT"} {
            return 1
        }
    }
    return 0
}

proc removable {inst} {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isFiller] || [$master isSequential]} {
        return 0
    }
    if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GCLK] ne "NULL" || [$inst isDoNotTouch]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            incr outputs
            if {[$iterm getNet] ne "NULL" && [net_is_read [$iterm getNet]]} {
                return 0
            }
        }
    }
    return [expr {$outputs > 0}]
}

proc sweep_dead {net_names} {
    set queue $net_names
    set count 0
    while {[llength $queue] > 0} {
        set net [$::block findNet [lindex $queue 0]]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [net_is_read $net]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![removable $inst]} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [[$input getNet] getName]
                }
            }
            lappend ::removed [list [$inst getName] [[$inst getMaster] getName]]
            odb::dbInst_destroy $inst
            incr count
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $count
}

set removed {}
set dead_names {}
foreach net $dead_candidates {
    lappend dead_names [$net getName]
}
sweep_dead $dead_names
puts "eco: [llength $removed] cells left without loads removed"

# ==================================================================
# Placement
# ==================================================================

# Each new cell starts at the mean of the cells it connects to, old
# cells where they stand and new ones where the last round put them,
# over supply and clock nets never. Legalization then moves only new
# cells, with every start cell locked.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set is_new [dict create]
foreach inst $new_insts {
    dict set is_new [$inst getName] 1
}

set position [dict create]
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_insts {
        set xs 0.0
        set ys 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                set name [$neighbour getName]
                if {[dict exists $is_new $name]} {
                    if {![dict exists $position $name]} {
                        continue
                    }
                    lassign [dict get $position $name] x y
                } else {
                    lassign [inst_center $neighbour] x y
                }
                set xs [expr {$xs + $x}]
                set ys [expr {$ys + $y}]
                incr count
            }
        }
        if {$count > 0} {
            dict set position [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]]
        }
    }
}

foreach inst $new_insts {
    if {![dict exists $position [$inst getName]]} {
        error "eco: [$inst getName] connects to no placed cell"
    }
    lassign [dict get $position [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# ---- Fill ------------------------------------------------------------

# Fill cells come out so that the legalizer sees the free sites. Those
# that no new cell covers go back under their own names afterwards.
set start_fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lassign [$inst getLocation] x y
        lappend start_fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set moves {}
foreach inst $new_insts {
    lassign [dict get $position [$inst getName]] x y
    lassign [inst_center $inst] cx cy
    lappend moves [expr {abs($cx - $x) + abs($cy - $y)}]
}
set moves [lsort -real $moves]
puts [format "eco: legalization moved new cells by %.1f um at the median, %.1f um at most" \
    [um [lindex $moves [expr {[llength $moves] / 2}]]] [um [lindex $moves end]]]

# ==================================================================
# Clock and scan enable of the new registers
# ==================================================================

# Leaf nets of a gate's subtree: nets that reach a register's clock
# pin, below the gate's output through the tree's buffers
proc clock_leaves {net} {
    set leaves {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output NULL
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} {
                set output $other
            }
        }
        if {[[$iterm getMTerm] getName] eq "CLK" || $output eq "NULL" || [$output getNet] eq "NULL"} {
            incr sinks
        } else {
            lappend leaves {*}[clock_leaves [$output getNet]]
        }
    }
    if {$sinks > 0} {
        lappend leaves $net
    }
    return $leaves
}

proc net_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# The leaves under the gate are full (the tree's cluster size), so the
# new registers, in groups of that size by position, each get a leaf
# buffer of their own, the master of their neighbours' leaf buffers,
# under the branch nearest to them that has room. Their scan enable is
# branched the same way from the scan enable tree.
proc buffer_input_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm A]
            return [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc new_leaf {name leaves x y} {
    # Parents of the leaves, nearest first, with room for one more load
    set parents [dict create]
    foreach leaf $leaves {
        set parent [buffer_input_net $leaf]
        if {$parent ne "NULL"} {
            dict set parents [$parent getName] [list $parent [net_driver $leaf]]
        }
    }
    set best ""
    set best_distance 0
    dict for {parent_name item} $parents {
        lassign $item parent sibling
        if {[net_loads $parent] >= $::max_fanout} {
            continue
        }
        lassign [inst_center $sibling] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $item
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no branch with room for $name"
    }
    lassign $best parent sibling
    set buffer [odb::dbInst_create $::block [$sibling getMaster] eco1_${name}_buffer]
    set net [odb::dbNet_create $::block eco1_${name}]
    $net setSigType [$parent getSigType]
    [$buffer findITerm A] connect $parent
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    set master [$buffer getMaster]
    $buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $buffer setPlacementStatus PLACED
    return [list $buffer $net $parent]
}

set scan_enable_leaves [dict create]
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && ![dict exists $is_new [$inst getName]]} {
        dict set scan_enable_leaves [[$pin getNet] getName] [$pin getNet]
    }
}
set scan_enable_leaves [dict values $scan_enable_leaves]

# Groups by position along x
set by_gate [dict create]
foreach item $new_registers {
    lassign $item inst gate_name
    dict lappend by_gate $gate_name $inst
}
set tree_buffers {}
set group_index 0
set register_file [open $build_dir/eco_registers.txt w]
puts $register_file "# register x_um y_um clock_leaf scan_enable (generated by eco1.tcl)"
dict for {gate_name members} $by_gate {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "eco: no clock gate $gate_name"
    }
    set leaves [clock_leaves [[$gate findITerm GCLK] getNet]]
    set keyed {}
    foreach inst $members {
        lappend keyed [list [lindex [inst_center $inst] 0] $inst]
    }
    set sorted {}
    foreach item [lsort -real -index 0 $keyed] {
        lappend sorted [lindex $item 1]
    }
    set groups [expr {([llength $sorted] + $clock_cluster_size - 1) / $clock_cluster_size}]
    set size [expr {([llength $sorted] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
        set group [lrange $sorted $first [expr {$first + $size - 1}]]
        set xs 0.0
        set ys 0.0
        foreach inst $group {
            lassign [inst_center $inst] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
        }
        set x [expr {$xs / [llength $group]}]
        set y [expr {$ys / [llength $group]}]
        lassign [new_leaf clknet_leaf_$group_index $leaves $x $y] clock_buffer clock_net clock_parent
        lassign [new_leaf scan_en_leaf_$group_index $scan_enable_leaves $x $y] enable_buffer enable_net enable_parent
        lappend tree_buffers $clock_buffer $enable_buffer
        foreach inst $group {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SCE] connect $enable_net
            lassign [inst_center $inst] rx ry
            puts $register_file [format "%s %.3f %.3f %s %s" [$inst getName] [um $rx] [um $ry] \
                [$clock_net getName] [$enable_net getName]]
        }
        puts [format "eco: %d registers on %s under %s, scan enable %s under %s" [llength $group] \
            [$clock_net getName] [$clock_parent getName] [$enable_net getName] [$enable_parent getName]]
        incr group_index
    }
}
close $register_file

# The tree buffers are legalized with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $tree_buffers $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $tree_buffers {
    lappend new_insts $inst
}


# ==================================================================
# Scan chains
# ==================================================================

# The new registers join the chains in placement order, and the chains
# are balanced again within one flop (flow/eco_chains.py). Every scan
# input whose source changes is joined to its new source.
set start_chains $base_dir/scan_chains.txt
set chain_file $build_dir/scan_chains.txt
exec python3 $flow_dir/eco_chains.py --chains $start_chains --registers $build_dir/eco_registers.txt \
    --output $chain_file --report $report_dir/eco1_chains.rpt >@ stdout

proc read_chain_file {path} {
    set chains [dict create]
    set source [open $path]
    while {[gets $source line] >= 0} {
        if {[string match "#*" $line] || [llength $line] == 0} {
            continue
        }
        if {[lindex $line 0] eq "chain"} {
            set chain [lindex $line 1]
            dict set chains $chain [list]
        } else {
            dict lappend chains $chain [lindex $line 2]
        }
    }
    close $source
    return $chains
}

proc chain_source_net {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no chain element $name"
    }
    return [[$inst findITerm Q] getNet]
}

proc chain_input {name} {
    set inst [$::block findInst $name]
    set pin [$inst findITerm SCD]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm D]
    }
    return $pin
}

set start_order [read_chain_file $start_chains]
set new_order [read_chain_file $chain_file]
set start_previous [dict create]
dict for {chain names} $start_order {
    set previous "scan_in\[$chain\]"
    foreach name $names {
        dict set start_previous $name $previous
        set previous $name
    }
    dict set start_previous "scan_out_gate_$chain" $previous
}

set rewired 0
set scan_dead {}
dict for {chain names} $new_order {
    set previous "scan_in\[$chain\]"
    foreach name [concat $names [list "scan_out_gate_$chain"]] {
        if {![dict exists $start_previous $name] || [dict get $start_previous $name] ne $previous} {
            if {[string match "scan_out_gate_*" $name]} {
                set pin [[$block findInst $name] findITerm A]
            } else {
                set pin [chain_input $name]
            }
            if {[$pin getNet] ne "NULL"} {
                lappend scan_dead [[$pin getNet] getName]
            }
            $pin disconnect
            if {[string match "scan_in*" $previous]} {
                set source [[[find_signal_pad $previous] findITerm p2c] getNet]
            } else {
                set source [chain_source_net $previous]
            }
            $pin connect $source
            incr rewired
        }
        set previous $name
    }
}
set swept [sweep_dead $scan_dead]
puts "eco: $rewired scan inputs joined to a new source, $swept cells of old scan paths removed"

# ==================================================================
# Repair
# ==================================================================

# Repair works on the new and rewired nets alone: start cells keep
# their size and place, and start nets whose pins are unchanged keep
# their buffers, so that the rest of the layout stays as routed. The
# wake pad paths are left alone, as in the flow's own hold repair.
estimate_parasitics -placement
set start_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        lappend start_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} {
        lappend held_nets $net
    }
}
foreach inst $start_insts {
    $inst setDoNotTouch 1
}
foreach net $held_nets {
    $net setDoNotTouch 1
}
puts "eco: repair on [expr {[llength [$block getNets]] - [llength $held_nets]}] nets"
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_off_wake_paths $hold_margin
foreach inst $start_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

set locked {}
foreach inst $start_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ==================================================================
# Routing
# ==================================================================

# Nets whose pins changed lose their wires; the incremental global
# route then gives them new guides.
set changed_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        lappend changed_nets $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco: [llength $changed_nets] nets with changed pins lose their wires"
global_route -end_incremental -congestion_report_file [file normalize $report_dir/eco1_congestion.rpt]

repair_antennas $antenna_diode -ratio_margin $antenna_margin
set locked {}
foreach inst $start_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ---- Fill ------------------------------------------------------------

# Start fill cells return where no cell now stands; the router's fill
# then closes the gaps that the new cells leave.
proc overlaps_row {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} {
            return 1
        }
    }
    return 0
}

set occupied [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set returned 0
set dropped {}
foreach item $start_fill {
    lassign $item name master x y orient
    set cell [eco_master $master]
    set x1 [expr {$x + [$cell getWidth]}]
    set y1 [expr {$y + [$cell getHeight]}]
    if {[dict exists $occupied $y] && [overlaps_row [dict get $occupied $y] $x $y $x1 $y1]} {
        lappend dropped $name
        continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr returned
}
filler_placement -prefix eco1_FILLER_ $fill_cells
connect_supplies
check_supply_pins
puts "eco: $returned start fill cells returned, [llength $dropped] under new cells"

# ---- Detailed route --------------------------------------------------

detailed_route -output_drc $report_dir/8_eco_drc.rpt \
               -bottom_routing_layer $min_signal_layer \
               -top_routing_layer $max_signal_layer \
               -verbose 1

# Diodes that the router adds can land on fill: such fill goes, and
# the gaps are filled again.
set fill_rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        set box [$inst getBBox]
        dict lappend fill_rows [$box yMin] [list $inst [$box xMin] [$box xMax]]
    }
}
set overlapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || ![$master isCore] || [dict exists $start_cells [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $fill_rows [$box yMin]]} {
        continue
    }
    foreach item [dict get $fill_rows [$box yMin]] {
        lassign $item fill x0 x1
        if {$x0 < [$box xMax] && [$box xMin] < $x1 && [lsearch -exact $overlapped $fill] < 0} {
            lappend overlapped $fill
        }
    }
}
foreach fill $overlapped {
    lappend dropped [$fill getName]
    odb::dbInst_destroy $fill
}
if {[llength $overlapped] > 0} {
    filler_placement -prefix eco1_FILLER_ $fill_cells
    connect_supplies
}
puts "eco: [llength $overlapped] fill cells under router diodes removed"

save_stage 8_eco

# ==================================================================
# Records
# ==================================================================

set record [open $build_dir/eco_cells.txt w]
puts $record "# ECO 1 cells and nets (generated by eco1.tcl)"
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![[$inst getMaster] isFiller]} {
        puts $record "added [$inst getName] [[$inst getMaster] getName]"
    }
}
foreach item $removed {
    puts $record "removed [lindex $item 0] [lindex $item 1]"
}
foreach name $dropped {
    puts $record "fill_removed $name"
}
foreach name $changed_nets {
    puts $record "changed_net $name"
}
close $record

tee -variable antenna_log [list check_antennas -report_file $report_dir/8_eco_antenna.rpt]
check_placement -verbose -report_file_name $report_dir/8_eco_check.rpt

set eco_report [open $report_dir/8_eco.rpt w]
puts $eco_report [format "%-26s %d" "router violations" [router_violations $report_dir/8_eco_drc.rpt]]
puts $eco_report [format "%-26s %s" "antenna violations" [antenna_count $antenna_log]]
close $eco_report
