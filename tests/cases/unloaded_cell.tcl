# ------------------------------------------------------------------
# unloaded_cell.tcl    One buffer added on a net, with no load
# ------------------------------------------------------------------

# A buffer on the output net of the first scan flop, beside it, its own
# output left open, as a repair that rebuffers a net may leave one
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set flop $inst
        break
    }
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] unloaded_test_buffer]
[$buffer findITerm A] connect [[$flop findITerm Q] getNet]
lassign [$flop getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
