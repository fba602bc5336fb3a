# ------------------------------------------------------------------
# place.tcl    Global placement, scan stitch, repair, legalization
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 4_pdn
source $platform_dir/setRC.tcl

# ==================================================================
# Constraints
# ==================================================================

read_flow_sdc
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# ==================================================================
# Global placement
# ==================================================================

# Clocks stay ideal until the tree is built
global_placement -timing_driven -density $place_density -random_seed $place_seed

# ---- Clock gates -----------------------------------------------------

# Each gate roots the subtree of the registers it clocks, so it goes to
# the median of their positions. Legalization settles it with the rest.
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_cells} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] == 0} {
        error "clock gate [$inst getName] drives no register"
    }
    set middle [expr {[llength $xs] / 2}]
    $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    $inst setPlacementStatus PLACED
    incr gate_count
}
puts "clock gates placed at their registers: $gate_count"

# ---- Scan chains -----------------------------------------------------

# Chains are stitched in placement order, so the stitch needs the cells
# where global placement left them.
source_hook scan_stitch

# The stitch adds ports' nets and lockups that the constraints must
# cover, so the check comes after it.
check_unconstrained

# ==================================================================
# Repair and legalization
# ==================================================================

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose -report_file_name $report_dir/5_place_check.rpt

connect_supplies
check_supply_pins

set faults [macro_faults]
if {[llength $faults] > 0} {
    error "illegal macros:\n[join $faults \n]"
}

save_stage 5_place
