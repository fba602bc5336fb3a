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
