# ------------------------------------------------------------------
# route.tcl    Global route, repair, antennas, fill, detailed route
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

load_stage_corners 6_cts
source $platform_dir/setRC.tcl
read_tree_sdc
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]
set_max_transition $max_data_slew [current_design]

# ==================================================================
# Global route
# ==================================================================

foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

# The router writes no congestion report when nothing overflows
set congestion_report [file normalize $report_dir/7_route_congestion.rpt]
file delete -force $congestion_report

source tools/route_messages.tcl

tee -variable route_log [list global_route -allow_congestion \
    -congestion_report_file $congestion_report]
set overflow [route_overflow $route_log]
puts "global route overflow: $overflow"

# ==================================================================
# Repair on global routes
# ==================================================================

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_off_wake_paths $hold_margin
detailed_placement
remove_unloaded_cells
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
write_stage_report 7_groute [list [format "%-26s %s" "global route overflow" $overflow]]
write_db $build_dir/7_groute.odb

# ==================================================================
# Antennas
# ==================================================================

repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
remove_unloaded_cells
check_placement -verbose -report_file_name $report_dir/7_route_check.rpt

# ==================================================================
# Fill and detailed route
# ==================================================================

# Fill goes in before detailed routing, where it routes clean
filler_placement $fill_cells
connect_supplies
check_supply_pins

detailed_route -output_drc $report_dir/7_route_drc.rpt \
               -bottom_routing_layer $min_signal_layer \
               -top_routing_layer $max_signal_layer \
               -verbose 1

tee -variable antenna_log [list check_antennas -report_file $report_dir/7_route_antenna.rpt]

set drc_count [router_violations $report_dir/7_route_drc.rpt]

estimate_parasitics -global_routing
write_stage_report 7_route [list \
    [format "%-26s %s" "global route overflow" $overflow] \
    [format "%-26s %d" "router violations" $drc_count] \
    [format "%-26s %s" "antenna violations" [antenna_count $antenna_log]]]

save_stage 7_route
