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

# ---- Wake outputs ----------------------------------------------------

# A wake register drives its pad and, inside, its own next state and the
# status read. Its early clock makes the inner paths short for hold, so
# they get a net of their own behind a buffer, where hold repair adds
# delay without slowing the way to the pad, the tightest port budget.
# The split comes ahead of global placement, whose repair buffers nets.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $wake_split_buffer]
foreach index {0 1 2 3} {
    set pad_net [[[find_signal_pad wake\[$index\]] findITerm c2p] getNet]
    set driver NULL
    foreach iterm [$pad_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"} {
        error "wake\[$index\] pad is not driven by a register"
    }
    set inner [odb::dbNet_create $block wake_inner_$index]
    set buffer [odb::dbInst_create $block $buffer_master wake_inner_buffer_$index]
    foreach iterm [$pad_net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isPad]} {
            $iterm disconnect
            $iterm connect $inner
        }
    }
    [$buffer findITerm A] connect $pad_net
    [$buffer findITerm X] connect $inner
}
puts "wake outputs: inner loads behind their own buffers"

# ---- Spare cells -----------------------------------------------------

source $flow_dir/spares.tcl

# Revision cells keep their masters and nets from here on. Placement
# repair would otherwise take each buffer out as a constant.
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {\.g_bit\\?\[\d+\\?\]\.u_(cell|tie_high|tie_low)$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach name $spare_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "spare net $name is not in the netlist"
    }
    $net setDoNotTouch 1
}

# ---- Placement -------------------------------------------------------

# Clocks stay ideal until the tree is built
global_placement -timing_driven -density $place_density -random_seed $place_seed

# ---- Revision cells --------------------------------------------------

source $flow_dir/revision_cells.tcl

# ---- Clock gates -----------------------------------------------------

# Each gate roots the subtree of the registers it clocks, so it goes to
# the median of their positions. Legalization settles it with the rest.
set gate_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_cells || [$inst isFixed]} {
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

# Repair, here and inside timing-driven placement, can leave a buffer
# whose net it has rebuilt with nothing on its output (rebuffer5 of
# release 2.0). It goes before legalization.
remove_unloaded_cells
detailed_placement
check_placement -verbose -report_file_name $report_dir/5_place_check.rpt

connect_supplies
check_supply_pins

set faults [macro_faults]
if {[llength $faults] > 0} {
    error "illegal macros:\n[join $faults \n]"
}

# Legalization moves the ties of block pins next to those pins, and
# may leave the synthesized tie with nothing to feed
remove_unloaded_cells
save_stage 5_place
