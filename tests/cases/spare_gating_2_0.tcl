# ------------------------------------------------------------------
# spare_gating_2_0.tcl    Spare clock gates back on release 2.0's ties
# ------------------------------------------------------------------

# Every group's gate and the root gate take their test enable from a
# tie-low again, as in release 2.0: with test_mode at 0 in func mode no
# spare flop has a clock there, and a spare flop behind another on its
# chain has a scan input with no clocked driver.
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d\d)_clock_gate$} [$inst getName] -> group]} {
        continue
    }
    # The group's last tie-low, which held the gate's test enable
    set tie_net NULL
    for {set k 0} {[$block findNet ${group}_tied_low_$k] ne "NULL"} {incr k} {
        set tie_net [$block findNet ${group}_tied_low_$k]
    }
    if {$tie_net eq "NULL"} {
        error "spare_gating_2_0: $group has no tie-low net"
    }
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $tie_net
}

set root [$block findInst spare_clock_gate]
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_clock_tie_low]
set tie_net [odb::dbNet_create $block spare_clock_tied_low]
[$tie findITerm L_LO] connect $tie_net
lassign [$root getLocation] x y
$tie setLocation [expr {$x + [[$root getMaster] getWidth]}] $y
$tie setPlacementStatus PLACED
[$root findITerm SCE] disconnect
[$root findITerm SCE] connect $tie_net
