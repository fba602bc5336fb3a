# ------------------------------------------------------------------
# report_place.tcl    Area, timing and congestion after placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 5_place
source $platform_dir/setRC.tcl
read_flow_sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set outline [core_outline]
set lines {}

proc line {label value} {
    lappend ::lines [format "%-34s %s" $label $value]
}

# ==================================================================
# Cells and utilization
# ==================================================================

set count(cells)   0
set count(buffers) 0
set count(flops)   0
set count(scan)    0
set count(latches) 0
set count(ties)    0
set count(macros)  0
set count(pads)    0
set cell_area      0.0
set macro_area     0.0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        incr count(macros)
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isPad]} {
        incr count(pads)
    } elseif {[$master isCore]} {
        incr count(cells)
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^sg13g2_(buf|inv)_} $name]} {
            incr count(buffers)
        } elseif {[regexp {^sg13g2_sdf} $name]} {
            incr count(scan)
        } elseif {[regexp {^sg13g2_df} $name]} {
            incr count(flops)
        } elseif {[regexp {^sg13g2_dl} $name]} {
            incr count(latches)
        } elseif {[regexp {^sg13g2_tie} $name]} {
            incr count(ties)
        }
    }
}

set core_area [l_area $outline]
line "core area"                 [format "%.0f um2" $core_area]
line "standard cell area"        [format "%.0f um2" $cell_area]
line "macro area"                [format "%.0f um2" $macro_area]
line "utilization (cells+macros)" [format "%.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
line "standard cells"            $count(cells)
line "  buffers and inverters"   $count(buffers)
line "  scan flops"              $count(scan)
line "  plain flops"             $count(flops)
line "  latches"                 $count(latches)
line "  tie cells"               $count(ties)
line "macros"                    $count(macros)
line "pads"                      $count(pads)

# ==================================================================
# Timing at the slow corner
# ==================================================================

tee -quiet -variable worst {report_worst_slack -max -digits 3}
tee -quiet -variable total {report_tns -digits 3}
tee -quiet -variable worst_hold {report_worst_slack -min -digits 3}
line "setup"                     [string trim $worst]
line "setup"                     [string trim $total]
line "hold (ideal clocks)"       [string trim $worst_hold]

# Worst setup slack of each path group, since port budgets and
# crossing bounds form groups of their own
set groups {}
foreach clock [all_clocks] {
    lappend groups [get_name $clock]
}
foreach group [concat $groups {asynchronous {path delay}}] {
    tee -quiet -variable group_log [list report_checks -path_delay max -path_group [list $group] -format end]
    if {[regexp {(-?[0-9.]+) \((VIOLATED|MET)\)} $group_log -> slack]} {
        line "  worst slack, $group" $slack
    }
}

report_checks -path_delay max -group_path_count $report_path_count -sort_by_slack -format end \
    > $report_dir/5_place_endpoints.rpt
report_checks -path_delay max -group_path_count $report_path_count -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 > $report_dir/5_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/5_place_limits.rpt

# ==================================================================
# Congestion
# ==================================================================

# Capacity kept back for the detailed router: Metal2 holds most pin
# access and Metal3 the rest, so they give up more than the upper
# layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The router writes no congestion report when nothing overflows, so the
# report of an earlier run is removed first.
set congestion_report [file normalize $report_dir/5_place_congestion.rpt]
file delete -force $congestion_report

tee -variable route_log [list global_route -allow_congestion \
    -congestion_report_file $congestion_report]
source tools/route_messages.tcl
set overflow [route_overflow $route_log]
line "global route overflow"     $overflow

# ---- Report ----------------------------------------------------------

set report [open $report_dir/5_place.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
