# ------------------------------------------------------------------
# eco2.tcl    Release 2.1 metal-only change on release 2.0
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl
source $flow_dir/eco_route.tcl

set base_dir [env_or ECO_BASE build/flow]

# ==================================================================
# Start database
# ==================================================================

define_corners slow fast
foreach corner {slow fast} {
    foreach file $corner_libs($corner) {
        read_liberty -corner $corner $file
    }
}
read_db $base_dir/final.odb
set_routing_layers -signal $min_route_layer-$max_signal_layer \
                   -clock  $min_route_layer-$max_signal_layer
source $platform_dir/setRC.tcl
read_tree_sdc
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $route_adjustment($layer)
}

set block [ord::get_db_block]

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco2: no instance $name"
    }
    return $inst
}

proc pin_net {name pin} {
    set net [[[find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco2: $name/$pin has no net"
    }
    return $net
}

proc existing_net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} {
        error "eco2: no net $name"
    }
    return $net
}

# A new net takes its name from the change; an output pin that is given
# one must have had no net
proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco2: net $name already exists"
    }
    return [odb::dbNet_create $::block $name]
}

# Spare and revision cells are dont_touch, so that no repair of the
# flow alters them. The hold is lifted for the change of a pin alone.
proc join_pin {name pin net} {
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        error "eco2: output $name/$pin is already driving [[$iterm getNet] getName]"
    }
    set held [$inst isDoNotTouch]
    set old [$iterm getNet]
    set old_held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    set net_held [$net isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old_held} {
        $old setDoNotTouch 0
    }
    $net setDoNotTouch 0
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    if {$old_held} {
        $old setDoNotTouch 1
    }
    $net setDoNotTouch $net_held
}

eco_begin

# ==================================================================
# Nets of release 2.0 that the change reads
# ==================================================================

# The wake register of stream s loads (conf AND sel[s]) OR hold[s]
# through an a21o: conf is the run check of the deciding stream, sel[s]
# the decision cycle of stream s, and hold[s] the bit kept at 1 unless
# the host writes 1 to it.
set decision [pin_net {u_core.u_wake.decision_done$_DFF_PN0_} D]
for {set s 0} {$s < 4} {incr s} {
    set wake_d [pin_net "u_core.u_wake.wake\[$s\]\$_DFFE_PN0P_" D]
    set wake_gate [[$wake_d getFirstOutput] getInst]
    if {[[$wake_gate getMaster] getName] ni {sg13g2_a21o_1 sg13g2_a21o_2}} {
        error "eco2: wake\[$s\] is loaded by [[$wake_gate getMaster] getName], not an a21o"
    }
    set confirmed($s) [[$wake_gate findITerm A1] getNet]
    set select($s)    [[$wake_gate findITerm A2] getNet]
    set hold($s)      [[$wake_gate findITerm B1] getNet]
    set write_data($s) [existing_net "u_core.u_spi.bus_wdata\[$s\]"]
}
foreach s {1 2 3} {
    if {$confirmed($s) ne $confirmed(0)} {
        error "eco2: the wake registers read different run checks"
    }
}
set confirmed_net $confirmed(0)
set spare_write [existing_net u_core.u_host_regs.spare_write]
set bus_request [existing_net u_core.u_spi.bus_req]
set wake_row    [pin_net {u_core.u_engine.sum_wake$_DFF_PN0_} Q]

# Resets of the nearest host registers, released with the chip reset.
# Each flag takes the nearest such net that stays within the fanout
# limit with it.
set reset_nets {}
lassign [[find_inst spare_g16_flop_0] getLocation] fx fy
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || ![string match {u_core.u_host_regs.*} [$inst getName]]} {
        continue
    }
    set reset_pin [$inst findITerm RESET_B]
    if {$reset_pin eq "NULL" || [$reset_pin getNet] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend reset_nets [list [expr {abs($x - $fx) + abs($y - $fy)}] [$reset_pin getNet]]
}
set reset_nets [lsort -real -index 0 $reset_nets]
for {set s 0} {$s < 4} {incr s} {
    set reset_net($s) ""
    foreach item $reset_nets {
        set net [lindex $item 1]
        set taken [llength [lsearch -all -exact [lmap k [array names reset_net] {set reset_net($k)}] $net]]
        if {[llength [$net getITerms]] - 1 + $taken < $max_fanout} {
            set reset_net($s) $net
            break
        }
    }
    if {$reset_net($s) eq ""} {
        error "eco2: no host reset net with room for flag $s"
    }
    puts "eco2: flag $s reset by [$reset_net($s) getName]"
}

# ==================================================================
# WAKE_MISSED flags
# ==================================================================

# Flag s is spare_g16_flop_s. Group 16's flops head the spare run of
# chain 5, behind a functional flop, so their scan inputs have a clocked
# driver in func and bist mode; group 12's flops sit behind an unused
# spare flop of group 9 (specification, section 13.7). The next state
#   (conf AND sel[s] AND hold[s]) OR (flag AND NOT (spare_write AND wdata[s]))
# is built beside its inputs as a mux2 (the AND of sel and hold), a
# nand2, an a22oi and an inverter. Bits 0 and 1 take the gates of group
# 12, bits 2 and 3 those of group 13. Group 13's inverter pair buffers
# conf, so that the run check, on the wake registers' critical path, gets
# one more load only.
set conf_n [new_net eco2_conf_n]
set conf_b [new_net eco2_conf]
join_pin spare_g13_inv_2 A $confirmed_net
join_pin spare_g13_inv_2 Y $conf_n
join_pin spare_g13_inv_3 A $conf_n
join_pin spare_g13_inv_3 Y $conf_b

set gates {
    0 spare_g12_nand2_0 spare_g12_mux2_0 spare_g12_a22oi_0 spare_g12_inv_0
    1 spare_g12_nand2_1 spare_g12_mux2_1 spare_g12_a22oi_1 spare_g12_inv_1
    2 spare_g12_nand2_2 spare_g13_mux2_0 spare_g13_a22oi_0 spare_g13_inv_0
    3 spare_g12_nand2_3 spare_g13_mux2_1 spare_g13_a22oi_1 spare_g13_inv_1
}
foreach {s nand mux aoi inv} $gates {
    set flop spare_g16_flop_$s
    set not_cleared [new_net eco2_missed_keep_$s]
    set again       [new_net eco2_missed_again_$s]
    set next_n      [new_net eco2_missed_next_n_$s]
    set next        [new_net eco2_missed_next_$s]

    join_pin $nand A $spare_write
    join_pin $nand B $write_data($s)
    join_pin $nand Y $not_cleared

    join_pin $mux S  $hold($s)
    join_pin $mux A1 $select($s)
    join_pin $mux X  $again

    join_pin $aoi A1 $conf_b
    join_pin $aoi A2 $again
    join_pin $aoi B1 [pin_net $flop Q]
    join_pin $aoi B2 $not_cleared
    join_pin $aoi Y  $next_n

    join_pin $inv A $next_n
    join_pin $inv Y $next

    join_pin $flop D $next
    join_pin $flop RESET_B $reset_net($s)
}

# Read bits 3 to 0 of 0x0E
for {set s 0} {$s < 4} {incr s} {
    join_pin "u_core.u_host_regs.u_spare_read.g_bit\[$s\].u_cell" A [pin_net spare_g16_flop_$s Q]
}

# ==================================================================
# Clock enables
# ==================================================================

# The enable goes to a gate's GATE pin and test_mode moves to its test
# enable SCE. Timing analysis reads a gate whose GATE is held at 0 as
# closed whatever its SCE does, so an enable on SCE would leave the
# flags untimed in func and bist mode.
proc join_pin_swap {gate enable} {
    set test_net [pin_net $gate GATE]
    join_pin $gate SCE $test_net
    join_pin $gate GATE $enable
}

# Group 16's gate opens in a decision cycle and for the register's write
# strobe. The root gate beside the clk pad opens while the engine's last
# stage holds a row of the wake decision and for any bus request, which
# include every decision cycle and every write strobe. Both come straight
# from registers, since the decode of the decision and of the strobe
# settles too late to cross the core to the root gate within the cycle
# (specification, section 13.7).
set group_enable_n [new_net eco2_group_enable_n]
set group_enable   [new_net eco2_group_enable]
join_pin spare_g12_nor2_0 A $decision
join_pin spare_g12_nor2_0 B $spare_write
join_pin spare_g12_nor2_0 Y $group_enable_n
join_pin spare_g12_inv_2 A $group_enable_n
join_pin spare_g12_inv_2 Y $group_enable
join_pin_swap spare_g16_clock_gate $group_enable

# Root enable, repeated by one inverter in each group on the way to the
# pad: groups 12, 11, 6, 5 and 0
set root_enable_n [new_net eco2_root_enable_n]
join_pin spare_g12_nor2_1 A $wake_row
join_pin spare_g12_nor2_1 B $bus_request
join_pin spare_g12_nor2_1 Y $root_enable_n
set stage_net $root_enable_n
set stage 0
foreach inv {spare_g12_inv_3 spare_g11_inv_0 spare_g06_inv_0 spare_g05_inv_0 spare_g00_inv_0} {
    incr stage
    set out [new_net eco2_root_enable_$stage]
    join_pin $inv A $stage_net
    join_pin $inv Y $out
    set stage_net $out
}
join_pin_swap spare_clock_gate $stage_net

# ==================================================================
# Revision codes of release 2.1
# ==================================================================

# Each bit's buffer moves to the tie of its new value
foreach {code width value} $revision_codes {
    for {set bit 0} {$bit < $width} {incr bit} {
        set buffer "$code.g_bit\[$bit\].u_cell"
        if {[lsearch -exact $revision_bits_used $buffer] >= 0} {
            continue
        }
        set tie [expr {(($value >> $bit) & 1) ? "u_tie_high" : "u_tie_low"}]
        set port [expr {$tie eq "u_tie_high" ? "L_HI" : "L_LO"}]
        set tie_net [pin_net "$code.g_bit\[$bit\].$tie" $port]
        if {[[[find_inst $buffer] findITerm A] getNet] ne $tie_net} {
            puts "eco2: $code bit $bit to $tie"
            join_pin $buffer A $tie_net
        }
    }
}

# ==================================================================
# Route and save
# ==================================================================

set result [eco_route -drc_report $report_dir/8_eco_drc.rpt \
                      -congestion_report $report_dir/8_eco_congestion.rpt \
                      -bottom_layer $min_signal_layer \
                      -top_layer $max_signal_layer]
set changed [dict get $result nets]

tee -variable antenna_log [list check_antennas -report_file $report_dir/8_eco_antenna.rpt]
check_placement -verbose -report_file_name $report_dir/8_eco_check.rpt
save_stage 8_eco
eco_write_record $build_dir/eco_cells.txt $changed

foreach file {scan_chains.txt scan_swap.txt spare_cells.txt revision_cells.txt} {
    file copy -force $base_dir/$file $build_dir/$file
}

set eco_report [open $report_dir/8_eco.rpt w]
puts $eco_report [format "%-26s %d" "nets rerouted" [llength $changed]]
puts $eco_report [format "%-26s %d" "router violations" [dict get $result violations]]
puts $eco_report [format "%-26s %s" "antenna violations" [antenna_count $antenna_log]]
close $eco_report
