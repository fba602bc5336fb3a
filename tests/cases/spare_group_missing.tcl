# ------------------------------------------------------------------
# spare_group_missing.tcl    Placed design with one spare group removed
# ------------------------------------------------------------------

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_g12_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
