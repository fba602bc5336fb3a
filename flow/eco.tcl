# ------------------------------------------------------------------
# eco.tcl    Repair on extracted wires with incremental routing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

load_stage_corners 7_route
source $platform_dir/setRC.tcl
read_tree_sdc
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]
set_max_transition $max_data_slew [current_design]

set eco_dir $report_dir/8_eco
file mkdir $eco_dir

# ==================================================================
# Extracted timing
# ==================================================================

read_stage_parasitics 7_route $eco_dir

# The fill adds capacitance that the flow's extraction does not see, and
# at 9.09 ns it took 0.26 ns from the paths into the early-clocked wake
# registers. Their clock pins get that much more setup uncertainty here,
# and the registers keep their size and place, so that the repair works
# on the paths into them and leaves their way to the pads as it stands.
set wake_registers {}
if {$wake_fill_margin > 0.0} {
    set wake_registers [get_cells -filter "is_sequential==1" \
                            [get_fanin -to [get_ports {wake[*]}] -startpoints_only -only_cells]]
    set_clock_uncertainty -setup [expr {0.30 + $wake_fill_margin}] \
        [get_pins -of_objects $wake_registers -filter "is_register_clock==1"]
    set_dont_touch $wake_registers
    puts "wake registers: [llength $wake_registers], $wake_fill_margin ns more setup uncertainty"
}

# The ECO repairs what falls short of the flow's own margins: setup
# below zero, hold below the hold margin, or a limit broken.
set setup_slacks [list [corner_slack slow max] [corner_slack fast max]]
set hold_slacks  [list [corner_slack slow min] [corner_slack fast min]]
set limits [limit_violations $eco_dir/limits_before.rpt]
puts "extracted slack before the ECO: setup $setup_slacks, hold $hold_slacks, $limits limit violations"
write_stage_report 8_eco_before [list [format "%-26s %d" "limit violations" $limits]]

set failing [expr {$limits > 0}]
foreach slack $setup_slacks {
    if {$slack < 0.0} {
        set failing 1
    }
}
foreach slack $hold_slacks {
    if {$slack < $hold_margin} {
        set failing 1
    }
}

# ==================================================================
# Repair and reroute
# ==================================================================

# Cells that stand unchanged stay locked while the new and resized
# cells are legalized, so that only these move.
if {$failing} {
    remove_fillers
    set block [ord::get_db_block]
    set standing [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set standing [$inst getName] [[$inst getMaster] getName]
        }
    }

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0.0
    repair_hold_off_wake_paths $hold_margin

    set locked {}
    dict for {name master} $standing {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"
                && [[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    remove_unloaded_cells
    global_route -end_incremental

    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    remove_unloaded_cells
    filler_placement $fill_cells
    connect_supplies
    check_supply_pins

    detailed_route -output_drc $report_dir/8_eco_drc.rpt \
                   -bottom_routing_layer $min_signal_layer \
                   -top_routing_layer $max_signal_layer \
                   -verbose 1
    save_stage 8_eco
} else {
    puts "nothing to repair: the routed layout stands as 8_eco"
    foreach suffix {odb def v} {
        file copy -force $build_dir/7_route.$suffix $build_dir/8_eco.$suffix
    }
    file copy -force $report_dir/7_route_drc.rpt $report_dir/8_eco_drc.rpt
}

tee -variable antenna_log [list check_antennas -report_file $report_dir/8_eco_antenna.rpt]
check_placement -verbose -report_file_name $report_dir/8_eco_check.rpt

set eco_report [open $report_dir/8_eco.rpt w]
puts $eco_report [format "%-26s %s" "repaired" [expr {$failing ? "yes" : "no"}]]
puts $eco_report [format "%-26s %d" "router violations" [router_violations $report_dir/8_eco_drc.rpt]]
puts $eco_report [format "%-26s %s" "antenna violations" [antenna_count $antenna_log]]
close $eco_report
