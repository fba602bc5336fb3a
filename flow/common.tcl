# ------------------------------------------------------------------
# common.tcl    Kit files, run paths and shared procedures
# ------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# A derivative die names its own settings, read over the chip's
if {[info exists ::env(FLOW_DIE_SETTINGS)] && $::env(FLOW_DIE_SETTINGS) ne ""} {
    source $::env(FLOW_DIE_SETTINGS)
}

# ==================================================================
# Run paths
# ==================================================================

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# A metal-only change names its own settings, read over the release's
if {[env_or FLOW_ECO_SETTINGS ""] ne ""} {
    source [env_or FLOW_ECO_SETTINGS ""]
}

set build_dir    [env_or FLOW_BUILD   build/flow]
set netlist      [env_or FLOW_NETLIST build/synth/kws_chip.v]
set sdc_file     [env_or FLOW_SDC     constraints/flow.sdc]
set report_dir   $build_dir/reports
set design_top   kws_chip

file mkdir $build_dir $report_dir

# ==================================================================
# Kit
# ==================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set lef_files [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef \
    $sram_dir/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
    $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]

set lib_files [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]

proc read_kit_lefs {} {
    foreach file $::lef_files {
        read_lef $file
    }
}

proc read_kit_libs {} {
    foreach file $::lib_files {
        read_liberty $file
    }
}

# ==================================================================
# Stages
# ==================================================================

proc load_stage {name} {
    read_kit_libs
    read_db $::build_dir/$name.odb
    set_routing_layers -signal $::min_route_layer-$::max_signal_layer \
                       -clock  $::min_route_layer-$::max_signal_layer
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    write_verilog $::build_dir/$name.v
}

# Metal1 holds the rails and the cell pins, so global routes start on
# Metal2; the router still reaches pins on Metal1.
set min_route_layer Metal2

proc source_hook {name} {
    set hook $::flow_dir/$name.tcl
    if {[file exists $hook]} {
        puts "hook: $hook"
        uplevel #0 [list source $hook]
    }
}

# ==================================================================
# Geometry
# ==================================================================

proc um {dbu_value} {
    return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {um_value} {
    return [expr {round($um_value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value step {origin 0.0}} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_up {value step {origin 0.0}} {
    return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# The L-shaped core as {x0 y0 x1 y1 xn yn} in um: the bounding box of
# the rows, and the west and top edges of the notch at the south-east.
proc core_outline {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x0 [um [$core xMin]]
    set y0 [um [$core yMin]]
    set x1 [um [$core xMax]]
    set y1 [um [$core yMax]]
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [um [$site getHeight]]
    set xn [expr {$x1 - [snap_down [expr {($x1 - $x0) * $::notch_fraction}] $::track_pitch_x]}]
    set yn [expr {$y0 + [snap_down [expr {($y1 - $y0) * $::notch_fraction}] $row_height]}]
    return [list $x0 $y0 $x1 $y1 $xn $yn]
}

proc l_area {outline} {
    lassign $outline x0 y0 x1 y1 xn yn
    return [expr {($x1 - $x0) * ($y1 - $y0) - ($x1 - $xn) * ($yn - $y0)}]
}

# Whether a box in um lies inside the L
proc inside_l {outline bx0 by0 bx1 by1} {
    lassign $outline x0 y0 x1 y1 xn yn
    if {$bx0 < $x0 - 1e-6 || $by0 < $y0 - 1e-6 || $bx1 > $x1 + 1e-6 || $by1 > $y1 + 1e-6} {
        return 0
    }
    return [expr {!($bx1 > $xn + 1e-6 && $by0 < $yn - 1e-6)}]
}

# ==================================================================
# Design objects
# ==================================================================

# Macro instance for a plan name such as u_wgt0. The netlist may write
# the hierarchy with escaped slashes or dots, and an indexed name such
# as u_acc3 may stand as a generate block, gen_acc[3].u_acc.
proc find_macro {name} {
    set patterns [list "(^|\\W)${name}(\\W|\$)"]
    if {[regexp {^u_(\w+?)(\d+)$} $name -> base index]} {
        lappend patterns "\\\[${index}\\\]\\W+u_${base}(\\W|\$)"
    }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set plain [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {[regexp $pattern $plain]} {
                lappend found $inst
                break
            }
        }
    }
    if {[llength $found] != 1} {
        error "macro $name matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Pad instance of a signal port, found through the port's net
proc find_signal_pad {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "port $port is not in the netlist"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [$iterm getInst]
        }
    }
    error "port $port has no pad"
}

# Nets of a way from its last net back to where it starts, through the
# buffers, inverters and delay cells that repair put on it. The way ends
# at a register, a pad or any other cell without an input A.
proc way_nets {net} {
    set names {}
    while {$net ne "NULL"} {
        lappend names [$net getName]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [$driver findITerm CLK] ne "NULL"} {
            break
        }
        set input [$driver findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    return $names
}

# Ways from each wake register to its pad
proc wake_pad_ways {} {
    set ways {}
    foreach index {0 1 2 3} {
        lappend ways [way_nets [[[find_signal_pad wake\[$index\]] findITerm c2p] getNet]]
    }
    return $ways
}

proc wake_pad_nets {} {
    return [concat {*}[wake_pad_ways]]
}

# Way from the scan_en pad to the branch of the falling-edge flops. In
# capture their edge comes 20 ns after the clk edge that launches
# scan_en, and hold delay for the rising-edge flops put on this way
# (2.4 ns in a trial of release 3.0) missed that budget by 0.34 ns.
proc scan_en_fall_ways {} {
    set buffer [[ord::get_db_block] findInst scan_en_fall_buffer]
    if {$buffer eq "NULL"} {
        return {}
    }
    return [list [way_nets [[$buffer findITerm A] getNet]]]
}

# Setup repair can hang other loads on a repeater of such a way, such as
# the next flop's scan input behind a wake register. Each gets a buffer
# of its own, so that hold repair can delay it without touching the way:
# with a 100 um weight band the scan input of a weight register behind
# wake[0] missed hold by 0.45 ns at the fast corner.
proc split_way_loads {ways} {
    set block [ord::get_db_block]
    set count 0
    foreach names $ways {
        for {set index 0} {$index < [llength $names]} {incr index} {
            set net [$block findNet [lindex $names $index]]
            set way_load ""
            if {$index > 0} {
                set previous [$block findNet [lindex $names [expr {$index - 1}]]]
                foreach iterm [$previous getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set way_load [[$iterm getInst] getName]
                    }
                }
            }
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                # Buffers that already carry loads off the way stay as
                # they are
                set inst [$iterm getInst]
                if {[$inst getName] eq $way_load || [[$inst getMaster] isPad]
                        || [regexp {^(way_load|wake_inner_buffer_)} [$inst getName]]
                        || ($index == 0 && [$inst getName] eq "scan_en_fall_buffer")} {
                    continue
                }
                lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
            if {[llength $loads] > 0} {
                insert_buffer -buffer_cell $::wake_split_buffer -load_pins $loads \
                    -buffer_name way_load -net_name way_load
                incr count [llength $loads]
            }
        }
    }
    puts "loads split off the protected ways: $count"
}

# Hold repair that leaves the wake pad paths and the scan enable's way
# to the falling-edge flops alone. The wake registers are clocked early,
# so their other loads need hold delay, which repair would otherwise put
# on the shared start of the way to the pad, the tightest port budget.
proc repair_hold_off_wake_paths {margin} {
    set ways [concat [wake_pad_ways] [scan_en_fall_ways]]
    split_way_loads $ways
    set nets [get_nets [concat {*}[concat [wake_pad_ways] [scan_en_fall_ways]]]]
    set_dont_touch $nets
    repair_timing -hold -hold_margin $margin
    unset_dont_touch $nets
}

proc supply_pads {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# ==================================================================
# Spare cells
# ==================================================================

# Grid points of the spare groups as {index x y} in um. The core width
# is cut into equal columns. In each column the last group sits in the
# middle of the accumulator channel, and the others share the free
# height below the lower accumulator row equally: from the notch or the
# halo of the south macros up to the halo of that row.
proc spare_grid {} {
    lassign [core_outline] x0 y0 x1 y1 xn yn
    set halo $::macro_halo
    set lower [[find_macro u_acc3] getBBox]
    set upper [[find_macro u_acc0] getBBox]
    set channel_y [expr {([um [$lower yMax]] + [um [$upper yMin]]) / 2.0}]
    set top [expr {[um [$lower yMin]] - $halo}]
    set pitch [expr {($x1 - $x0) / $::spare_columns}]
    set below [expr {$::spare_column_groups - 1}]
    set points {}
    for {set column 0} {$column < $::spare_columns} {incr column} {
        set x [expr {$x0 + ($column + 0.5) * $pitch}]
        set bottom [expr {$x > $xn ? $yn : $y0}]
        foreach inst [macro_instances] {
            set box [$inst getBBox]
            if {$x > [um [$box xMin]] - $halo && $x < [um [$box xMax]] + $halo
                && [um [$box yMax]] < $top} {
                set bottom [expr {max($bottom, [um [$box yMax]] + $halo)}]
            }
        }
        set step [expr {($top - $bottom) / $below}]
        for {set k 0} {$k < $below} {incr k} {
            lappend points [list [expr {$column * $::spare_column_groups + $k}] \
                                $x [expr {$bottom + ($k + 0.5) * $step}]]
        }
        lappend points [list [expr {$column * $::spare_column_groups + $below}] $x $channel_y]
    }
    return $points
}

proc spare_group_name {index} {
    return [format "spare_g%02d" $index]
}

# ==================================================================
# Unloaded cells
# ==================================================================

# Whether an instance drives something: an output pin whose net reaches
# a pin of another instance or a port
proc drives_load {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getBTermCount] > 0} {
            return 1
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [$other isInputSignal]} {
                return 1
            }
        }
    }
    return 0
}

# Cells that must drive something: logic cells, outside the spare set,
# which drives nothing on purpose, and outside the physical cells
# (fillers, decaps, antenna diodes), which have no output
proc needs_load {inst} {
    set master [$inst getMaster]
    if {![$master isCore] || [string match spare_* [$inst getName]]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            return 1
        }
    }
    return 0
}

# Buffers, inverters, delay cells and ties that drive nothing, as a
# repair may leave them behind when it rebuffers a net or splits the
# loads of a tie. Each goes with its output net, and its input net loses
# the pin; a driver that then drives nothing follows, up the chain.
# Cells and nets held for a change stay. A routed input net loses its wire, and
# the stage's own route after the repair routes it again. Returns the
# names removed.
proc remove_unloaded_cells {} {
    set block [ord::get_db_block]
    set candidates {}
    foreach inst [$block getInsts] {
        if {[regexp {^sg13g2_(buf|inv|dlygate|tielo|tiehi)} [[$inst getMaster] getName]]} {
            lappend candidates $inst
        }
    }
    set removed {}
    while {[llength $candidates] > 0} {
        set next {}
        foreach inst $candidates {
            if {[$inst isDoNotTouch] || ![needs_load $inst] || [drives_load $inst]} {
                continue
            }
            set held 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
                    set held 1
                }
            }
            if {$held} {
                continue
            }
            set name [$inst getName]
            set inputs {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                if {[$iterm isOutputSignal]} {
                    $iterm disconnect
                    if {[llength [$net getITerms]] == 0 && [$net getBTermCount] == 0} {
                        odb::dbNet_destroy $net
                    }
                } elseif {[$iterm isInputSignal]} {
                    lappend inputs $net
                }
            }
            odb::dbInst_destroy $inst
            foreach net $inputs {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            lappend removed $name
            foreach net $inputs {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL"
                        && [regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} {
                    lappend next [$driver getInst]
                }
            }
        }
        set candidates [lsort -unique $next]
    }
    puts "unloaded cells removed: [llength $removed][expr {[llength $removed] ? " ([join [lrange $removed 0 9] {, }])" : ""}]"
    return $removed
}

# ==================================================================
# Supplies
# ==================================================================

proc connect_supplies {} {
    add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
    add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
    add_global_connection -net VDD   -pin_pattern {^VDD!$}
    add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS   -pin_pattern {^VSS!$}
    add_global_connection -net VDD   -pin_pattern {^vdd$}
    add_global_connection -net VSS   -pin_pattern {^vss$}
    add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
    add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
    global_connect
}

# Every supply pin of every instance must sit on a net
proc check_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        error "[llength $open] supply pins without a net: [lrange $open 0 9]"
    }
}

# ==================================================================
# Macro legality
# ==================================================================

# Returns a list of faults: outside the L, overlap or halo breach with
# another macro, off the manufacturing or site grid, wrong orientation.
proc macro_faults {} {
    set block [ord::get_db_block]
    set outline [core_outline]
    lassign $outline x0 y0
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
    set faults {}
    set boxes {}
    foreach {name pin_side orient} $::macro_plan {
        set inst [find_macro $name]
        set box [$inst getBBox]
        set bx0 [um [$box xMin]]
        set by0 [um [$box yMin]]
        set bx1 [um [$box xMax]]
        set by1 [um [$box yMax]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        if {![inside_l $outline $bx0 $by0 $bx1 $by1]} {
            lappend faults "$name ($bx0 $by0 $bx1 $by1) is not inside the L-shaped core"
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            lappend faults "$name is off the manufacturing grid"
        }
        set sites_x [expr {($bx0 - $x0) / $::track_pitch_x}]
        set rows_y [expr {($by0 - $y0) / $row_height}]
        if {abs($sites_x - round($sites_x)) > 1e-6 || abs($rows_y - round($rows_y)) > 1e-6} {
            lappend faults "$name is off the site and row grid"
        }
        if {[$inst getOrient] ne $orient} {
            lappend faults "$name is [$inst getOrient], planned $orient"
        }
        lappend boxes [list $name $bx0 $by0 $bx1 $by1]
    }
    foreach first $boxes {
        foreach second $boxes {
            lassign $first name_a ax0 ay0 ax1 ay1
            lassign $second name_b bx0 by0 bx1 by1
            if {[string compare $name_a $name_b] >= 0} {
                continue
            }
            set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
            set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
            if {$gap_x < 0 && $gap_y < 0} {
                lappend faults "$name_a overlaps $name_b"
            } elseif {max($gap_x, $gap_y) < $::macro_channel - 1e-6} {
                lappend faults "$name_a and $name_b are [format %.2f [expr {max($gap_x, $gap_y)}]] um apart"
            }
        }
    }
    return $faults
}

# ==================================================================
# TopMetal2 wide-line spacing
# ==================================================================

# Pairs of TopMetal2 supply shapes that run side by side for more than
# tm2_wide_run with one of them wider than tm2_wide_width, closer than
# tm2_wide_spacing. Touching shapes of one net count as one.
proc tm2_spacing_faults {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                    lappend boxes [list [$net getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
                }
            }
        }
    }
    set faults {}
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $boxes $i] net_a ax0 ay0 ax1 ay1
        set width_a [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $boxes $j] net_b bx0 by0 bx1 by1
            set width_b [expr {min($bx1 - $bx0, $by1 - $by0)}]
            if {max($width_a, $width_b) <= $::tm2_wide_width} {
                continue
            }
            set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
            set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
            if {$gap_x <= 0 && $gap_y <= 0} {
                if {$net_a ne $net_b} {
                    lappend faults "$net_a and $net_b overlap at ($ax0 $ay0 $ax1 $ay1)"
                }
                continue
            }
            if {$gap_x > 0 && $gap_y > 0} {
                continue
            }
            if {$gap_y > 0} {
                set spacing $gap_y
                set run [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
            } else {
                set spacing $gap_x
                set run [expr {min($ay1, $by1) - max($ay0, $by0)}]
            }
            if {$run > $::tm2_wide_run && $spacing < $::tm2_wide_spacing - 1e-6} {
                lappend faults [format "%s (%.2f %.2f %.2f %.2f) and %s (%.2f %.2f %.2f %.2f): %.2f um apart over %.1f um" \
                    $net_a $ax0 $ay0 $ax1 $ay1 $net_b $bx0 $by0 $bx1 $by1 $spacing $run]
            }
        }
    }
    return $faults
}

# ==================================================================
# Constraints
# ==================================================================

# Reads the flow SDC and stops on any name in it that matches nothing:
# OpenSTA only warns when a port, pin, cell, net or clock is missing.
proc read_flow_sdc {} {
    if {![file exists $::sdc_file]} {
        error "no constraints: $::sdc_file"
    }
    tee -variable sdc_log [list read_sdc $::sdc_file]
    set unmatched {}
    foreach line [split $sdc_log \n] {
        if {[regexp {WARNING STA-\d+\].*(not found|does nothing|matched no|no match)} $line]} {
            lappend unmatched $line
        }
    }
    if {[llength $unmatched] > 0} {
        error "constraints name objects that do not exist:\n[join $unmatched \n]"
    }
}

# Stops on any timing endpoint that no constraint reaches
proc check_unconstrained {} {
    tee -variable setup_log {check_setup -unconstrained_endpoints -verbose}
    if {[regexp {unconstrained endpoint} $setup_log]} {
        error "unconstrained endpoints:\n$setup_log"
    }
}
