# ------------------------------------------------------------------
# cts.tcl    Clock trees, early branches, timing repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

load_stage_corners 5_place
source $platform_dir/setRC.tcl
read_flow_sdc
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# ==================================================================
# Clock sinks
# ==================================================================

set clk_pad  [find_signal_pad clk]
set clk_root [[$clk_pad findITerm p2c] getNet]

# The wake registers are the registers behind the wake ports
set wake_registers {}
foreach cell [get_cells -filter "is_sequential==1" \
                  [get_fanin -to [get_ports {wake[*]}] -startpoints_only -only_cells]] {
    lappend wake_registers [sta::sta_to_db_inst $cell]
}

# ---- Wake registers ------------------------------------------------

# Pad pins face the core, so the way runs from the middle of the CLK
# pad's inner edge to the middle of the wake pads' inner edges.
proc inner_edge_middle {pad} {
    lassign [core_outline] x0 y0 x1 y1
    set box [$pad getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    return [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
}

lassign [inner_edge_middle $clk_pad] from_x from_y
set to_x 0.0
set to_y 0.0
foreach index {0 1 2 3} {
    lassign [inner_edge_middle [find_signal_pad wake\[$index\]]] x y
    set to_x [expr {$to_x + $x / 4.0}]
    set to_y [expr {$to_y + $y / 4.0}]
}
set way [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
set share [expr {min(1.0, $wake_register_reach / $way)}]
set wake_x [expr {$from_x + $share * ($to_x - $from_x)}]
set wake_y [expr {$from_y + $share * ($to_y - $from_y)}]
puts [format "wake registers to (%.1f %.1f), %.0f um of %.0f from the CLK pad" $wake_x $wake_y $wake_register_reach $way]

# Side by side at that point, for the legalizer to settle
set offset 0.0
foreach inst $wake_registers {
    $inst setLocation [dbu [snap_down [expr {$wake_x + $offset}] $track_pitch_x]] [dbu $wake_y]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + 12.0}]
}

# ---- Macro and wake sinks ------------------------------------------

set macro_sinks {}
set wake_sinks  {}
foreach iterm [$clk_root getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_sinks $iterm
    } elseif {$inst in $wake_registers} {
        lappend wake_sinks $iterm
    }
}
puts "clock sinks: [llength $macro_sinks] macro pins, [llength $wake_sinks] wake registers"
if {[llength $wake_sinks] != 4 || [llength $macro_sinks] == 0} {
    error "clock sinks not found on [$clk_root getName]"
}

# Macro and wake clock pins leave the root while the register tree is
# built, so that the builder does not balance them with the registers.
foreach iterm [concat $macro_sinks $wake_sinks] {
    $iterm disconnect
}

# ---- Spare branch ----------------------------------------------------

# The spare groups' branch hangs behind its own gate, which test_mode
# alone opens. Built with the registers, its depth made the builder add
# free-running buffers elsewhere to balance it, which cost idle power in
# functional use. It leaves the root too, and is built and delayed
# behind its gate below.
set spare_root [[ord::get_db_block] findInst spare_clock_gate]
if {$spare_root eq "NULL"} {
    error "spare_clock_gate is not in the netlist"
}
[$spare_root findITerm CLK] disconnect

# ==================================================================
# Register trees
# ==================================================================

# One call builds every clock from its pad: CLK with its clock gates
# balanced against the free registers, SCK and TCK.
source tools/tree_options.tcl
clock_tree_synthesis -root_buf $clock_root_buffer \
                     -buf_list $clock_buffers \
                     -sink_clustering_size $clock_cluster_size \
                     {*}[tree_slew_options $clock_leaf_slew_ratio]

# ==================================================================
# Early branches
# ==================================================================

# Each branch starts at a root buffer beside the CLK pad, on the pad's
# own net, ahead of the register trunk.
lassign [core_outline] core_x0 core_y0
set pad_box [$clk_pad getBBox]
set branch_x [expr {max([um [$pad_box xMin]], $core_x0) + 10.0}]
set branch_y [expr {$core_y0 + 10.0}]

proc early_branch {name sinks x y} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    foreach iterm $sinks {
        $iterm connect $net
    }
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] ${name}_root]
    $root setLocation [dbu $x] [dbu $y]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $::clk_root
    [$root findITerm X] connect $net
}

early_branch clk_macro $macro_sinks $branch_x $branch_y
early_branch clk_wake  $wake_sinks  [expr {$branch_x + 15.0}] $branch_y

clock_tree_synthesis -clk_nets clk_macro \
                     -root_buf [lindex $macro_clock_cells 0] \
                     -buf_list $macro_clock_cells \
                     -sink_clustering_size $clock_cluster_size

clock_tree_synthesis -clk_nets clk_wake \
                     -root_buf [lindex $wake_clock_cells 0] \
                     -buf_list $wake_clock_cells \
                     -sink_clustering_size $clock_cluster_size

# The spare gate sits beside the pad's root buffers, so that nothing of
# its branch runs while it is closed
$spare_root setLocation [dbu [expr {$branch_x + 45.0}]] [dbu $branch_y]
$spare_root setPlacementStatus PLACED
[$spare_root findITerm CLK] connect $clk_root
set spare_net [[$spare_root findITerm GCLK] getNet]
clock_tree_synthesis -clk_nets [$spare_net getName] \
                     -root_buf $clock_root_buffer \
                     -buf_list $clock_buffers \
                     -sink_clustering_size $clock_cluster_size

# ==================================================================
# Delay behind the gates
# ==================================================================

# The builder balances a gate's short subtree with a chain of small
# buffers in front of the gate, which then switch in every cycle, idle
# or not. Such a chain of single-load delay cells moves behind its gate,
# where it switches only while the gate is open: the same delay to the
# registers, and none of it in idle power.
set block [ord::get_db_block]
set moved_cells 0
set moved_gates 0
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $clock_gate_cells && ![string match spare_* [$inst getName]]} {
        lappend gates $inst
    }
}
foreach gate $gates {
    set chain {}
    set pin [$gate findITerm CLK]
    while 1 {
        set net [$pin getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] getName] ne $clock_delay_cell} {
            break
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads != 1} {
            break
        }
        lappend chain $cell
        set pin [$cell findITerm A]
    }
    if {[llength $chain] == 0} {
        continue
    }
    set upstream [[[lindex $chain end] findITerm A] getNet]
    [$gate findITerm CLK] disconnect
    foreach cell $chain {
        set out [[$cell findITerm X] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $out
    }
    [$gate findITerm CLK] connect $upstream
    lassign [$gate getLocation] gate_x gate_y
    set gate_name [string map {\\ "" . _ [ _ ] _} [$gate getName]]
    set loads [get_pins -of_objects [get_nets [[[$gate findITerm GCLK] getNet] getName]] -filter "direction==input"]
    for {set k 0} {$k < [llength $chain]} {incr k} {
        insert_buffer -buffer_cell $clock_delay_cell -load_pins $loads \
                      -location [list [um $gate_x] [expr {[um $gate_y] + 5.0}]] \
                      -buffer_name ${gate_name}_delay -net_name ${gate_name}_delayed
        set loads [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction==input"]
    }
    incr moved_cells [llength $chain]
    incr moved_gates
}
puts "delay behind the gates: $moved_cells cells behind $moved_gates gates"

# ==================================================================
# Macro lead
# ==================================================================

read_tree_sdc
estimate_parasitics -placement

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

set register_pins {}
set spare_pins {}
foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk] -edge_triggered] \
                 -filter "is_register_clock==1"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match spare_g* [$inst getName]]} {
        lappend spare_pins $pin
    } elseif {![[$inst getMaster] isBlock] && $inst ni $wake_registers} {
        lappend register_pins $pin
    }
}
if {[llength $spare_pins] == 0} {
    error "no spare flop is clocked through the spare branch"
}
set macro_pins {}
foreach iterm $macro_sinks {
    lappend macro_pins [sta::db_to_sta_pin $iterm]
}

# The register trunk gets delay cells at its root, next to the pad,
# until the macros lead by the planned time, a dozen at most.
set trunk_loads {}
foreach iterm [$clk_root getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [$inst getName] ni {clk_macro_root clk_wake_root}} {
        lappend trunk_loads [sta::db_to_sta_pin $iterm]
    }
}
set delay_cells 0
set lead [expr {[mean_arrival $register_pins] - [mean_arrival $macro_pins]}]
puts [format "macro lead %.3f ns" $lead]
while {$lead < $macro_clock_lead && $delay_cells < 12} {
    insert_buffer -buffer_cell $clock_delay_cell -load_pins $trunk_loads \
                  -location [list [expr {$branch_x + 30.0}] $branch_y] \
                  -buffer_name clk_trunk_delay -net_name clk_trunk
    set trunk_loads [get_pins -of_objects [get_nets -of_objects [lindex $trunk_loads 0]] \
                         -filter "direction==input"]
    incr delay_cells
    estimate_parasitics -placement
    set lead [expr {[mean_arrival $register_pins] - [mean_arrival $macro_pins]}]
    puts [format "macro lead %.3f ns after %d delay cells" $lead $delay_cells]
}

# ==================================================================
# Spare lead
# ==================================================================

# The spare flops shift with the registers, so their branch gets delay
# cells right behind its gate, where they stay still in functional use,
# until its clock reaches them no earlier than the registers' mean less
# the register tree's own spread.
set spare_delay_cells 0
set spare_loads [get_pins -of_objects [get_nets [$spare_net getName]] -filter "direction==input"]
set spare_early [expr {[mean_arrival $register_pins] - [mean_arrival $spare_pins]}]
puts [format "spare branch %.3f ns ahead of the mean register" $spare_early]
while {$spare_early > $spare_clock_tolerance && $spare_delay_cells < 12} {
    lassign [$spare_root getLocation] root_x root_y
    insert_buffer -buffer_cell $clock_delay_cell -load_pins $spare_loads \
                  -location [list [um $root_x] [expr {[um $root_y] + 10.0}]] \
                  -buffer_name spare_clock_delay -net_name spare_clock_delayed
    set spare_loads [get_pins -of_objects [get_nets -of_objects [lindex $spare_loads 0]] \
                         -filter "direction==input"]
    incr spare_delay_cells
    estimate_parasitics -placement
    set spare_early [expr {[mean_arrival $register_pins] - [mean_arrival $spare_pins]}]
    puts [format "spare branch %.3f ns ahead after %d delay cells" $spare_early $spare_delay_cells]
}

# ==================================================================
# Timing repair
# ==================================================================

detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_off_wake_paths $hold_margin
detailed_placement

# Repair and legalization can leave a buffer or a tie with nothing to
# feed (rebuffer5 of release 2.0)
remove_unloaded_cells
check_placement -verbose -report_file_name $report_dir/6_cts_check.rpt

connect_supplies
check_supply_pins

estimate_parasitics -placement
write_stage_report 6_cts [list \
    [format "%-26s %d" "trunk delay cells" $delay_cells] \
    [format "%-26s %.3f ns" "macro lead" $lead] \
    [format "%-26s %d behind %d gates" "delay moved behind gates" $moved_cells $moved_gates] \
    [format "%-26s %d" "spare delay cells" $spare_delay_cells] \
    [format "%-26s %.3f ns" "spare branch ahead" $spare_early]]

save_stage 6_cts
