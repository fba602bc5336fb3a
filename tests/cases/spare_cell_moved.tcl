# ------------------------------------------------------------------
# spare_cell_moved.tcl    Placed design with one spare cell moved
# ------------------------------------------------------------------

# Three sites to the east, as a legalizer would push it
set inst [[ord::get_db_block] findInst spare_g07_nand2_1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 3 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]}] $y
$inst setPlacementStatus FIRM
