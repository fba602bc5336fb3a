# ------------------------------------------------------------------
# final.tcl    Final database, netlist, constraints and figures
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

load_stage_corners 8_eco
source $platform_dir/setRC.tcl
read_tree_sdc

read_stage_parasitics 8_eco $report_dir/final

# ==================================================================
# Figures
# ==================================================================

tee -quiet -variable antenna_log [list check_antennas -report_file $report_dir/final_antenna.rpt]
write_stage_report final [list \
    [format "%-26s %d" "limit violations" [limit_violations $report_dir/final_limits.rpt]] \
    [format "%-26s %d" "router violations" [router_violations $report_dir/8_eco_drc.rpt]] \
    [format "%-26s %s" "antenna violations" [antenna_count $antenna_log]]]

foreach corner {slow fast} {
    foreach side {max min} {
        report_checks -corner $corner -path_delay $side -group_path_count $report_path_count \
            -sort_by_slack -fields {slew capacitance fanout} -digits 3 \
            > $report_dir/final_${corner}_${side}.rpt
    }
}

# ==================================================================
# Views
# ==================================================================

save_stage final
write_sdc $build_dir/final.sdc

# The GDS keeps fill off the wake outputs' wires, as off the clock's
set wake_file [open $build_dir/wake_nets.txt w]
puts $wake_file [join [wake_pad_nets] \n]
close $wake_file
