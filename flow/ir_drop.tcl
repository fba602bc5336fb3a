# ------------------------------------------------------------------
# ir_drop.tcl    Power and static IR drop of one workload
# ------------------------------------------------------------------

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

set def_file      [setting POWER_DEF]
set activity_file [setting POWER_ACTIVITY none]
set scope         [setting POWER_SCOPE kws_chip]
set spef_file     [setting POWER_SPEF none]
set sdc_file      [setting POWER_SDC constraints/func.sdc]
set out_dir       [setting POWER_OUT build/power]
set workload      [setting POWER_WORKLOAD workload]
set supply        [setting POWER_SUPPLY 1.2]
set strip_layer   [setting POWER_STRIP_LAYER none]
set estimate      [setting POWER_ESTIMATE none]

file mkdir $out_dir

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ==================================================================
# Design
# ==================================================================

# Typical corner, 1.2 V and 25 C, where sign-off judges power. Leakage,
# which the slow corner raises most, is under 0.1 % of the power here.
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

# The pads' Liberty is left out, so that their own current, which the
# core grid does not carry, stays out of the drop.
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

read_def $def_file
set block [ord::get_db_block]

# A routed layout has its clock trees, whose delays the constraints
# then propagate.
if {$spef_file ne "none"} {
    set ::clock_tree_built 1
}
read_sdc $sdc_file

# The scripts compare this with the period that they ask for
puts [format "clock clk period %.6f ns" [get_property [get_clocks clk] period]]

# ==================================================================
# Parasitics
# ==================================================================

# Only set_wire_rc is used for signal wires: layer values from
# set_layer_rc would also replace the kit's sheet resistances in the
# grid solve.
if {$spef_file ne "none"} {
    read_spef $spef_file
} else {
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock  -resistance 2.48603E-03 -capacitance 1.44812E-04
    estimate_parasitics -placement
}

# ==================================================================
# Activity
# ==================================================================

# Without a simulation every pin toggles at the estimated rate per
# cycle of its clock.
if {$activity_file eq "none"} {
    if {$estimate eq "none"} {
        error "no activity file and no estimate"
    }
    set_power_activity -input -activity $estimate -duty 0.5
    set_power_activity -global -activity $estimate -duty 0.5
    puts "activity: estimate, $estimate per clock cycle"
} elseif {[string match *.saif* $activity_file]} {
    read_saif -scope $scope $activity_file
} else {
    read_vcd -scope $scope $activity_file
}
report_activity_annotation -report_unannotated > $out_dir/$workload.annotation.rpt
report_activity_annotation

# ==================================================================
# Power
# ==================================================================

report_power -digits 4 > $out_dir/$workload.power.rpt
report_power -digits 4

set total_power [sta::design_power [sta::cmd_scene]]
puts [format "power %s total %.4f mW" $workload [expr {[lindex $total_power 3] * 1e3}]]

# ==================================================================
# Core supply pads
# ==================================================================

# A source sits where a pad's core-side supply pin meets the pad's
# connection to the ring, on the connection's layer. That pin is the
# strip, 3 um deep and 70 um wide, along the pad's edge that faces the
# core, on every metal up to TopMetal2.
proc pad_pin_strip {inst} {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set core [[ord::get_db_block] getCoreArea]
    set depth 3000
    set inset 5000
    if {$y0 >= [$core yMax]} {
        return [list [expr {$x0 + $inset}] $y0 [expr {$x1 - $inset}] [expr {$y0 + $depth}]]
    } elseif {$y1 <= [$core yMin]} {
        return [list [expr {$x0 + $inset}] [expr {$y1 - $depth}] [expr {$x1 - $inset}] $y1]
    } elseif {$x1 <= [$core xMin]} {
        return [list [expr {$x1 - $depth}] [expr {$y0 + $inset}] $x1 [expr {$y1 - $inset}]]
    }
    return [list $x0 [expr {$y0 + $inset}] [expr {$x0 + $depth}] [expr {$y1 - $inset}]]
}

proc pad_sources {net_name master_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set dbu [$block getDbUnitsPerMicron]
    set sources {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set on_net 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq $net} {
                set on_net 1
            }
        }
        if {!$on_net} {
            error "[$inst getName] is not on $net_name"
        }
        lassign [pad_pin_strip $inst] px0 py0 px1 py1
        set found {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ni {TopMetal1 TopMetal2}} {
                    continue
                }
                set ox0 [expr {max($px0, [$box xMin])}]
                set oy0 [expr {max($py0, [$box yMin])}]
                set ox1 [expr {min($px1, [$box xMax])}]
                set oy1 [expr {min($py1, [$box yMax])}]
                if {$ox0 < $ox1 && $oy0 < $oy1} {
                    lappend found [list [[$box getTechLayer] getName] \
                        [expr {($ox0 + $ox1) / 2.0 / $dbu}] [expr {($oy0 + $oy1) / 2.0 / $dbu}] \
                        [expr {double($ox1 - $ox0) * ($oy1 - $oy0)}]]
                }
            }
        }
        if {[llength $found] == 0} {
            error "[$inst getName] has no connection to the $net_name grid"
        }
        # The widest overlap stands for the pad
        set best [lindex [lsort -real -decreasing -index 3 $found] 0]
        lappend sources [list [$inst getName] {*}[lrange $best 0 2]]
    }
    if {[llength $sources] == 0} {
        error "no $master_name pads"
    }
    return $sources
}

set sources(VDD) [pad_sources VDD sg13g2_IOPadVdd]
set sources(VSS) [pad_sources VSS sg13g2_IOPadVss]

set sources_file [open $out_dir/sources.txt w]
foreach net {VDD VSS} {
    foreach source $sources($net) {
        puts $sources_file "$net $source"
    }
}
close $sources_file

# Narrowest supply wire on each layer, for the current density screen
set widths_file [open $out_dir/widths.txt w]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer_name [[$box getTechLayer] getName]
            set width [expr {min([$box getDX], [$box getDY]) / double([$block getDbUnitsPerMicron])}]
            if {![info exists narrowest($layer_name)] || $width < $narrowest($layer_name)} {
                set narrowest($layer_name) $width
            }
        }
    }
}
foreach layer_name [lsort [array names narrowest]] {
    puts $widths_file "$layer_name $narrowest($layer_name)"
}
close $widths_file

# ==================================================================
# Faults for the negative test
# ==================================================================

# Removes every supply strap on one layer, to show that the checks see
# a broken grid.
if {$strip_layer ne "none"} {
    set removed 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getWireShapeType] eq "STRIPE"
                    && [[$box getTechLayer] getName] eq $strip_layer} {
                    odb::dbSBox_destroy $box
                    incr removed
                }
            }
        }
    }
    puts "fault: $removed straps on $strip_layer removed"
}

# ==================================================================
# Static IR drop
# ==================================================================

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set results [open $out_dir/$workload.ir.txt w]
foreach net {VDD VSS} {
    set vsrc $out_dir/$net.vsrc
    set file [open $vsrc w]
    foreach source $sources($net) {
        lassign $source inst layer x y
        puts $file [format "%.3f, %.3f, 3.0, %.3f" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
    }
    close $file

    check_power_grid -net $net -error_file $out_dir/$workload.$net.grid.rpt
    tee -variable grid_log [list analyze_power_grid -net $net -vsrc $vsrc -enable_em \
        -em_outfile $out_dir/$workload.$net.em.csv \
        -voltage_file $out_dir/$workload.$net.voltage.csv \
        -error_file $out_dir/$workload.$net.error.rpt]

    if {![regexp {Worstcase voltage\s*:\s*([-0-9.eE+]+)} $grid_log -> worst_voltage]
        || ![regexp {Average IR drop\s*:\s*([-0-9.eE+]+)} $grid_log -> average_drop]} {
        error "no IR drop report for $net"
    }
    regexp {Worstcase IR drop\s*:\s*([-0-9.eE+]+)} $grid_log -> worst_drop
    set drop_pct [expr {100.0 * $worst_drop / $supply}]
    puts $results [format "%s worst_drop_mv %.3f worst_drop_pct %.4f average_drop_mv %.3f" \
        $net [expr {$worst_drop * 1e3}] $drop_pct [expr {$average_drop * 1e3}]]
    puts [format "ir %s %s worst drop %.3f mV, %.4f %% of %.2f V" \
        $workload $net [expr {$worst_drop * 1e3}] $drop_pct $supply]
}
puts $results [format "power_mw %.4f" [expr {[lindex $total_power 3] * 1e3}]]
close $results
