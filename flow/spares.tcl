# ------------------------------------------------------------------
# spares.tcl    Spare-cell groups on the grid, fixed before placement
# ------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
lassign [core_outline] x0 y0
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# Core side of an input pad
proc pad_input_net {port} {
    set net [[[find_signal_pad $port] findITerm p2c] getNet]
    if {$net eq "NULL"} {
        error "spares: $port pad drives no net"
    }
    return $net
}

set clock_net     [pad_input_net clk]
set scan_en_net   [pad_input_net scan_en]
set test_mode_net [pad_input_net test_mode]

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# Row that holds a box of the given width at (x, y), in um
proc row_at {x y width} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {abs([um [$box yMin]] - $y) < 1e-3 && [um [$box xMin]] <= $x + 1e-3
            && [um [$box xMax]] >= $x + $width - 1e-3} {
            return $row
        }
    }
    return NULL
}

# ==================================================================
# Groups
# ==================================================================

# ==================================================================
# Spare clock
# ==================================================================

# One gate near the clock root feeds the groups' gates. Each gate opens
# on test_mode at its enable and on the spare clock net at its test
# enable, which is high only while the memories are cleared. Timing
# analysis therefore sees every spare flop clocked in every mode, so a
# spare flop's scan input always has a clocked driver, while in use the
# branch to the 25 groups stays still and draws no clock power.
# Placement puts the root gate at the middle of the gates it drives, as
# it does every other clock gate.
set spare_run_net [[ord::get_db_block] findNet $spare_clock_net]
if {$spare_run_net eq "NULL"} {
    error "spares: spare clock net $spare_clock_net is not in the netlist"
}
set spare_root [odb::dbInst_create $block [$db findMaster $spare_clock_gate] spare_clock_gate]
set spare_clock [odb::dbNet_create $block spare_clock]
[$spare_root findITerm CLK] connect $clock_net
[$spare_root findITerm GATE] connect $test_mode_net
[$spare_root findITerm SCE] connect $spare_run_net
[$spare_root findITerm GCLK] connect $spare_clock

set record [open $build_dir/spare_cells.txt w]
puts $record "# group instance master x_um y_um orient"
set spare_count 0
set support_count 1

foreach point [spare_grid] {
    lassign $point index grid_x grid_y
    set group [spare_group_name $index]

    # ---- Cells ------------------------------------------------------
    set cells {}
    set flops {}
    foreach {master_name count} $spare_group {
        set master [$db findMaster $master_name]
        regsub {^sg13g2_} $master_name "" kind
        regsub {_\d+$} $kind "" kind
        if {[$master isSequential]} {
            set kind flop
        }
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master ${group}_${kind}_$k]
            lappend cells $inst
            if {$kind eq "flop"} {
                lappend flops $inst
            }
            incr spare_count
        }
    }
    set gate [odb::dbInst_create $block [$db findMaster $spare_clock_gate] ${group}_clock_gate]
    lappend cells $gate
    incr support_count

    # ---- Ties ---------------------------------------------------------
    # Logic inputs and flop data take tie-low, the flops' resets
    # tie-high. The scan input is left to the stitch, and the gate's test
    # enable to the spare clock net.
    set low_pins {}
    set high_pins {}
    foreach inst $cells {
        if {$inst eq $gate} {
            continue
        } elseif {$inst in $flops} {
            lappend low_pins [$inst findITerm D]
            lappend high_pins [$inst findITerm RESET_B]
        } else {
            lappend low_pins {*}[input_pins $inst]
        }
    }
    foreach {kind pins master_name output} [list low $low_pins sg13g2_tielo L_LO high $high_pins sg13g2_tiehi L_HI] {
        set ties [expr {([llength $pins] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
        for {set k 0} {$k < $ties} {incr k} {
            set tie [odb::dbInst_create $block [$db findMaster $master_name] ${group}_tie_${kind}_$k]
            set net [odb::dbNet_create $block ${group}_tied_${kind}_$k]
            [$tie findITerm $output] connect $net
            foreach pin [lrange $pins [expr {$k * $spare_tie_fanout}] [expr {($k + 1) * $spare_tie_fanout - 1}]] {
                $pin connect $net
            }
            lappend cells $tie
            incr support_count
        }
    }

    # ---- Clock and scan -----------------------------------------------
    # The group's gate opens in test mode and during a clear, so the
    # flops shift and capture with the rest of their chain, are clocked
    # for timing analysis in every mode and draw no clock in use. Its
    # test enable is the spare clock net, which thus reaches 26 gates:
    # the placement's repair buffers it to the Liberty fanout limit, as
    # it does every other net, and the floorplan check holds the limit.
    set group_clock [odb::dbNet_create $block ${group}_clock]
    [$gate findITerm CLK] connect $spare_clock
    [$gate findITerm GATE] connect $test_mode_net
    [$gate findITerm SCE] connect $spare_run_net
    [$gate findITerm GCLK] connect $group_clock
    set k 0
    foreach flop $flops {
        [$flop findITerm CLK] connect $group_clock
        [$flop findITerm SCE] connect $scan_en_net
        [$flop findITerm Q] connect [odb::dbNet_create $block ${group}_flop_${k}_q]
        incr k
    }

    # ---- Place --------------------------------------------------------
    # Widest cells first, each into the shortest row of the group
    set keyed {}
    foreach inst $cells {
        lappend keyed [list $inst [um [[$inst getMaster] getWidth]]]
    }
    set row_cells {}
    set row_widths {}
    for {set r 0} {$r < $spare_group_rows} {incr r} {
        lappend row_cells {}
        lappend row_widths 0.0
    }
    foreach entry [lsort -real -decreasing -index 1 $keyed] {
        lassign $entry inst width
        set shortest 0
        for {set r 1} {$r < $spare_group_rows} {incr r} {
            if {[lindex $row_widths $r] < [lindex $row_widths $shortest]} {
                set shortest $r
            }
        }
        lset row_cells $shortest [concat [lindex $row_cells $shortest] [list $inst]]
        lset row_widths $shortest [expr {[lindex $row_widths $shortest] + $width}]
    }
    set group_width [tcl::mathfunc::max {*}$row_widths]
    set left [snap_down [expr {$grid_x - $group_width / 2.0}] $site_width $x0]
    set bottom [snap_down [expr {$grid_y - $spare_group_rows * $row_height / 2.0}] $row_height $y0]
    for {set r 0} {$r < $spare_group_rows} {incr r} {
        set y [expr {$bottom + $r * $row_height}]
        set row [row_at $left $y $group_width]
        if {$row eq "NULL"} {
            error "spares: $group has no free row at ([format %.2f $left] [format %.2f $y]) um"
        }
        set x $left
        foreach inst [lindex $row_cells $r] {
            $inst setOrient [$row getOrient]
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus FIRM
            puts $record [format "%s %s %s %.3f %.3f %s" $group [$inst getName] \
                [[$inst getMaster] getName] $x $y [$row getOrient]]
            set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
        }
    }

    # The group must stay clear of the macros' halos
    set group_box [list $left $bottom [expr {$left + $group_width}] [expr {$bottom + $spare_group_rows * $row_height}]]
    foreach macro [macro_instances] {
        set box [$macro getBBox]
        if {[lindex $group_box 2] > [um [$box xMin]] - $macro_halo && [lindex $group_box 0] < [um [$box xMax]] + $macro_halo
            && [lindex $group_box 3] > [um [$box yMin]] - $macro_halo && [lindex $group_box 1] < [um [$box yMax]] + $macro_halo} {
            error "spares: $group lies in the halo of [$macro getName]"
        }
    }
    if {![inside_l [core_outline] {*}$group_box]} {
        error "spares: $group lies outside the L-shaped core"
    }
}
close $record

# Logic and ties keep their master and wiring to the end. The flops and
# clock gates are clock sinks, which the tree builder must be free to
# reconnect; their master is held from the tree stage on.
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]] && ![[$inst getMaster] isSequential]
        && [[$inst getMaster] getName] ne $spare_clock_gate} {
        $inst setDoNotTouch 1
    }
}

puts "spares: [llength [spare_grid]] groups, $spare_count spare cells, $support_count clock gates and ties, [llength [$spare_run_net getITerms]] pins on $spare_clock_net"
