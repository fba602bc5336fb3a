# ------------------------------------------------------------------
# reroute.tcl    New wires for nets that extract split
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

set stage      [env_or FLOW_STAGE 8_eco]
set split_file [env_or FLOW_SPLIT_NETS $report_dir/${stage}_split.txt]

load_stage $stage

set handle [open $split_file]
set names [split [string trim [read $handle]] \n]
close $handle

# The extractor drops a piece of some wire trees and leaves the net in
# two parts, although the wires join every pin. Such a net loses its
# wires and is routed again in the cells' places, so that its timing
# rests on extracted wires.
global_route -start_incremental
set block [ord::get_db_block]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "reroute: no net $name in $stage"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "reroute: $name loses its wires"
}
global_route -end_incremental

detailed_route -output_drc $report_dir/${stage}_reroute_drc.rpt \
               -bottom_routing_layer $min_signal_layer \
               -top_routing_layer $max_signal_layer \
               -verbose 1

set violations [router_violations $report_dir/${stage}_reroute_drc.rpt]
tee -variable antenna_log [list check_antennas -report_file $report_dir/${stage}_reroute_antenna.rpt]
puts "reroute: [llength $names] nets, $violations router violations, [antenna_count $antenna_log] antenna violations"
if {$violations > 0} {
    error "reroute: $violations router violations"
}
save_stage $stage
