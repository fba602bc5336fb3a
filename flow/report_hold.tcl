# ------------------------------------------------------------------
# report_hold.tcl    Hold-buffer area against standard-cell area
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage [env_or FLOW_STAGE final]

# Share of the standard-cell area, in percent, which a test of the
# check tightens
set hold_area_limit [env_or HOLD_AREA_LIMIT 8.0]

read_kit_lefs
read_def $build_dir/$stage.def

# Hold repair names its cells hold*. Delay cells count wherever they
# stand, since nothing else in the flow places them.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set hold_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isFiller]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* $name]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
        dict incr hold_masters $name
    }
}

set share [expr {100.0 * $hold_area / $cell_area}]
set lines {}
lappend lines [format "%-24s %s" "stage" $stage]
lappend lines [format "%-24s %.0f um2" "standard cell area" $cell_area]
lappend lines [format "%-24s %.0f um2 in %d cells" "hold cell area" $hold_area $hold_cells]
foreach name [lsort [dict keys $hold_masters]] {
    lappend lines [format "  %-22s %d" $name [dict get $hold_masters $name]]
}
if {$share < $hold_area_limit} {
    lappend lines [format "PASS  hold_area  %.2f %% of standard-cell area, limit %.1f %%" $share $hold_area_limit]
} else {
    lappend lines [format "FAIL  hold_area  %.2f %% of standard-cell area, limit %.1f %%" $share $hold_area_limit]
}

# A run with a tightened limit keeps its report apart from the real one
set report [open $report_dir/hold_$stage[expr {[info exists ::env(HOLD_AREA_LIMIT)] ? "_limits" : ""}].rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {$share >= $hold_area_limit} {
    exit 1
}
