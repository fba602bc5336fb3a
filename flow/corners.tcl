# ------------------------------------------------------------------
# corners.tcl    Corners and stage figures after placement
# ------------------------------------------------------------------

# ==================================================================
# Corners
# ==================================================================

set corner_libs(slow) $lib_files
set corner_libs(fast) [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]

set corner_libs(typ) [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
    $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib]

# Wire capacitance of the extracted corners, max RC at the slow corner
# and min RC at the fast one. The sign-off extraction spreads the
# capacitance of the same rules by these factors.
set corner_capacitance(slow) 1.12
set corner_capacitance(fast) 0.88
set corner_capacitance(typ)  1.00

proc load_stage_corners {name} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach file $::corner_libs($corner) {
            read_liberty -corner $corner $file
        }
    }
    read_db $::build_dir/$name.odb
    set_routing_layers -signal $::min_route_layer-$::max_signal_layer \
                       -clock  $::min_route_layer-$::max_signal_layer
}

# Constraints of the flow with the tree in place: propagated clocks,
# and port budgets that follow the tree
proc read_tree_sdc {} {
    set ::clock_tree_built 1
    read_flow_sdc
}

# Each corner gets its own copy of a stage's extracted wires, with the
# capacitance spread as sign-off spreads it. extract.tcl extracts them
# with the open extractor, as sign-off does: the router's own counts
# the pin shapes of each bond pad and pad as 1.6 pF of wire on the port
# nets, which have no wire.
proc read_stage_parasitics {stage folder {corners {slow fast}}} {
    set spef $::build_dir/$stage.spef
    if {![file exists $spef]} {
        error "no parasitics: $spef"
    }
    set source [open $spef]
    set text [read $source]
    close $source
    file mkdir $folder
    foreach corner $corners {
        set scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $::corner_capacitance($corner) PF"] $text]
        set sink [open $folder/$corner.spef w]
        puts -nonewline $sink $scaled
        close $sink
        read_spef -corner $corner $folder/$corner.spef
    }
}

# Worst slack of one corner and side, over all path groups
proc corner_slack {corner side} {
    tee -quiet -variable groups [list report_checks -corner $corner -path_delay $side -format slack_only]
    set worst ""
    foreach line [split $groups \n] {
        if {[regexp {^\S.*\s(-?[0-9.]+)$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# ==================================================================
# Stage figures
# ==================================================================

# Standard-cell area and the slack of both corners, written to the
# stage's report, with any lines that the stage adds
proc write_stage_report {name {extra {}}} {
    set cell_area 0.0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isCore] && ![$master isFiller]} {
            incr cells
            set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    tee -quiet -variable setup_total {report_tns -max -digits 3}
    tee -quiet -variable hold_total {report_tns -min -digits 3}
    set lines {}
    lappend lines [format "%-26s %s" "setup slack, slow"  [corner_slack slow max]]
    lappend lines [format "%-26s %s" "setup slack, fast"  [corner_slack fast max]]
    lappend lines [format "%-26s %s" "hold slack, slow"   [corner_slack slow min]]
    lappend lines [format "%-26s %s" "hold slack, fast"   [corner_slack fast min]]
    lappend lines [format "%-26s %s" "setup"              [string trim $setup_total]]
    lappend lines [format "%-26s %s" "hold"               [string trim $hold_total]]
    lappend lines [format "%-26s %d" "standard cells"     $cells]
    lappend lines [format "%-26s %.0f um2" "standard cell area" $cell_area]
    foreach line $extra {
        lappend lines $line
    }
    set report [open $::report_dir/$name.rpt w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
}

proc antenna_count {log} {
    set nets 0
    set pins 0
    regexp {Found (\d+) net violations} $log -> nets
    regexp {Found (\d+) pin violations} $log -> pins
    return "$nets nets, $pins pins"
}

# The router writes its report even when it finds nothing, so a missing
# report means the route did not finish.
proc router_violations {drc_report} {
    if {![file exists $drc_report]} {
        error "router_violations: no report $drc_report"
    }
    set source [open $drc_report]
    set count [regexp -all -line {^\s*violation type:} [read $source]]
    close $source
    return $count
}

# Output pads drive the board's 5 and 10 pF, above their own Liberty
# limits; sign-off holds those pins to the pads' tables instead, so
# they are left out of the count.
proc limit_violations {file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set source [open $file]
    set count 0
    foreach line [split [read $source] \n] {
        if {[regexp {VIOLATED} $line] && ![regexp {^u_pad_\S+/pad\s} $line]} {
            incr count
        }
    }
    close $source
    return $count
}
