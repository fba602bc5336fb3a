# ------------------------------------------------------------------
# power_use.tcl    Power of one workload, per instance
# ------------------------------------------------------------------

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

set def_file      [setting POWER_DEF]
set spef_file     [setting POWER_SPEF]
set activity_file [setting POWER_ACTIVITY]
set scope         [setting POWER_SCOPE power_tb/dut]
set sdc_file      [setting POWER_SDC constraints/func.sdc]
set out_dir       [setting POWER_OUT build/power_use]
set workload      [setting POWER_WORKLOAD workload]

file mkdir $out_dir

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ==================================================================
# Design
# ==================================================================

# Typical corner, 1.2 V and 25 C. The pads' Liberty is left out as in
# the IR drop analysis: its power tables are kept per supply pin, core
# and I/O mixed, and report_power would sum both rails.
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

read_def $def_file
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_file

# The scripts compare this with the period that they ask for
puts [format "clock clk period %.6f ns" [get_property [get_clocks clk] period]]

read_spef $spef_file

# ==================================================================
# Activity
# ==================================================================

read_vcd -scope $scope $activity_file
report_activity_annotation -report_unannotated > $out_dir/$workload.annotation.rpt
report_activity_annotation

# ==================================================================
# Power
# ==================================================================

report_power -digits 6 > $out_dir/$workload.power.rpt
report_power -digits 6

set scene [sta::cmd_scene]
set total [sta::design_power $scene]
puts [format "power %s total %.6f mW" $workload [expr {[lindex $total 3] * 1e3}]]

set file [open $out_dir/$workload.total.txt w]
puts $file [format "total %.9e %.9e %.9e %.9e" {*}[lrange $total 0 3]]
close $file

# ==================================================================
# Instances
# ==================================================================

# Kind of each master from its Liberty: a register has a register clock
# pin, a clock gate a clock pin alone; cells without Liberty are pads
# and physical cells.
proc master_kind {master} {
    if {[info exists ::kinds($master)]} {
        return $::kinds($master)
    }
    set cell [get_lib_cells -quiet */$master]
    if {[llength $cell] == 0} {
        set kind none
    } elseif {[string match RM_IHPSG13_* $master]} {
        set kind macro
    } else {
        set kind logic
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            if {[get_property $port is_register_clock]} {
                set kind register
                break
            } elseif {[get_property $port is_clock]} {
                set kind gate
            }
        }
        $ports finish
    }
    set ::kinds($master) $kind
    return $kind
}

# Every instance of the block, the physical ones included, so that the
# groups can be shown to cover the whole design
set file [open $out_dir/$workload.instances.txt w]
set count 0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    lassign [sta::instance_power $inst $scene] internal switching leakage
    puts $file [format "%s %s %s %.6e %.6e %.6e" [get_full_name $inst] $master [master_kind $master] \
        $internal $switching $leakage]
    incr count
}
close $file
puts "power $workload: $count instances written, [llength [$block getInsts]] in the block"

# Connected signal pins of the cells with Liberty, which the VCD must
# all annotate
set pins 0
foreach inst [$block getInsts] {
    if {[master_kind [[$inst getMaster] getName]] eq "none"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            incr pins
        }
    }
}
set file [open $out_dir/$workload.total.txt a]
puts $file "pins $pins"
puts $file "instances $count [llength [$block getInsts]]"
close $file
puts "power $workload: $pins connected signal pins on cells with Liberty"

# ==================================================================
# Clock network
# ==================================================================

# Traced from the clock ports through the pads and every cell that is
# not a register or a macro, so that a net is a clock net when a clock
# reaches it through buffers, inverters, muxes or gates alone. A clock
# gate is passed from its clock pin only.
set file [open $out_dir/$workload.clock.txt w]
set nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        foreach iterm [[$bterm getNet] getITerms] {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [list [[$iterm getInst] getName] [$output getNet]]
                }
            }
        }
    }
}
set seen [dict create]
while {[llength $nets] > 0} {
    set nets [lassign $nets item]
    lassign $item driver net
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        puts $file "[$net getName] $driver [$inst getName] $master $pin"
        set kind [master_kind $master]
        if {$kind in {register macro none} || ($kind eq "gate" && $pin ne "CLK")} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [list [$inst getName] [$output getNet]]
            }
        }
    }
}
close $file
puts "power $workload: [dict size $seen] clock nets traced"
