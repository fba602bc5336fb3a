# ------------------------------------------------------------------
# views_check.tcl    Read-back of one hand-off view in a fresh session
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

set kind      [env_or VIEWS_CHECK ""]
set view      [env_or VIEWS_FILE ""]
set views_dir [env_or VIEWS_DIR build/views]
set netlist_view [env_or VIEWS_NETLIST $views_dir/kws_chip.v]
set def_view  [env_or VIEWS_DEF $build_dir/final.def]

# Cells with a layout and no timing: the pad ring's fillers, corners and
# bond pads
set physical_only {^(sg13g2_Filler\d+|sg13g2_Corner|bondpad_\w+)$}
set supply_nets {VDD VSS IOVDD IOVSS}

proc fail {reason} {
    regsub -all {\s*\n\s*} [string trim $reason] "; " reason
    puts "FAIL  $::kind $::view: $reason"
    exit 1
}

proc need_file {file} {
    if {$file eq "" || ![file exists $file]} {
        fail "no such file: '$file'"
    }
    if {[file size $file] == 0} {
        fail "empty file"
    }
}

# Figures of the DEF header: components and pins
proc def_count {section} {
    if {[catch {exec grep -m1 -E "^$section \[0-9\]+ ;" $::def_view} line]} {
        fail "no $section line in $::def_view"
    }
    return [lindex $line 1]
}

# Runs a command, keeps its messages, and stops on any warning or error
# that the pattern matches
proc run_logged {command pattern what} {
    if {[catch {tee -variable log $command} message]} {
        # The error comes back as its code alone: name its line
        if {[info exists log] && [regexp -line {^\[ERROR [^\]]+\]\s*(.*)$} $log -> line]} {
            set message "[string trim $message] $line"
        }
        fail "$what: [string trim $message]"
    }
    set bad {}
    foreach line [split $log \n] {
        if {[regexp $pattern $line]} {
            lappend bad [string trim $line]
        }
    }
    if {[llength $bad] > 0} {
        fail "$what: [llength $bad] message(s), first: [lindex $bad 0]"
    }
    return $log
}

proc link_plain_netlist {file} {
    read_kit_lefs
    read_kit_libs
    run_logged [list read_verilog $file] {ERROR|STA-\d+\]} "read_verilog"
    set log [run_logged [list link_design $::design_top] {ERROR} "link_design"]
    # Cells without Liberty, other than the physical ones, would go untimed
    set untimed {}
    foreach line [split $log \n] {
        if {[regexp {LEF master (\S+) has no liberty cell} $line -> master]
            && ![regexp $::physical_only $master]} {
            lappend untimed $master
        }
    }
    if {[llength $untimed] > 0} {
        fail "cells without Liberty: $untimed"
    }
}

# ==================================================================
# Liberty model with the LEF abstract
# ==================================================================

proc check_model {} {
    set corner [env_or VIEWS_CORNER ""]
    set lef [env_or VIEWS_LEF $::views_dir/kws_chip.lef]
    need_file $::view
    need_file $lef
    set voltage [dict get {slow 1.08 typ 1.20 fast 1.32} $corner]
    set temperature [dict get {slow 125 typ 25 fast -40} $corner]

    read_lef $::platform_dir/lef/sg13g2_tech.lef
    run_logged [list read_lef $lef] {ERROR|WARNING} "read_lef"
    set master [[ord::get_db] findMaster $::design_top]
    if {$master eq "NULL"} {
        fail "the LEF has no macro $::design_top"
    }
    run_logged [list read_liberty $::view] {ERROR|WARNING} "read_liberty"
    set library [sta::find_liberty kws_chip_$corner]
    if {$library eq "NULL" || $library eq ""} {
        fail "no library kws_chip_$corner in the file"
    }
    set cell [$library find_liberty_cell $::design_top]
    if {$cell eq "NULL" || $cell eq ""} {
        fail "library kws_chip_$corner has no cell $::design_top"
    }

    # The corner written is the corner named
    set source [open $::view]
    set text [read $source]
    close $source
    if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> nom_voltage]
        || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> nom_temperature]} {
        fail "no nominal voltage or temperature"
    }
    if {abs($nom_voltage - $voltage) > 1e-3 || abs($nom_temperature - $temperature) > 1e-3} {
        fail "written at $nom_voltage V $nom_temperature C, expected $voltage V $temperature C"
    }

    # Pins of the LEF and ports of the Liberty agree
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        lappend lef_pins $name
        set port [$cell find_liberty_port $name]
        if {$port eq "NULL" || $port eq ""} {
            fail "LEF pin $name has no Liberty port"
        }
        set lef_dir [string tolower [$mterm getIoType]]
        set lib_dir [get_property $port direction]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {$lef_dir ne $lib_dir} {
            fail "pin $name is $lef_dir in the LEF and $lib_dir in the Liberty"
        }
    }
    set lib_ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_bus] || [$port is_bundle]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend lib_ports [[$members next] name]
            }
            $members finish
        } else {
            lappend lib_ports [$port name]
        }
    }
    $iterator finish
    foreach name $lib_ports {
        if {[lsearch -exact $lef_pins $name] < 0} {
            fail "Liberty port $name has no LEF pin"
        }
    }
    if {[llength $lib_ports] != [llength $lef_pins]} {
        fail "[llength $lib_ports] Liberty ports, [llength $lef_pins] LEF pins"
    }

    # Arcs by role; clock tree arcs have no from pin
    set roles [dict create]
    foreach arc_set [$cell timing_arc_sets] {
        dict incr roles [$arc_set role]
    }
    set arcs [llength [$cell timing_arc_sets]]
    foreach role {setup {Reg Clk to Q}} {
        if {![dict exists $roles $role]} {
            fail "no $role arc among $arcs"
        }
    }

    # A wrapper top that holds the chip as a macro links and times
    set ports {}
    set buses [dict create]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        set dir [string tolower [$mterm getIoType]]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
            dict lappend buses $base $index
            dict set bus_dir $base $dir
        } else {
            lappend ports [list $name $dir ""]
        }
    }
    dict for {base indices} $buses {
        set indices [lsort -integer $indices]
        lappend ports [list $base [dict get $bus_dir $base] "\[[lindex $indices end]:[lindex $indices 0]\] "]
    }
    set wrapper [file rootname $::view].wrapper.v
    set sink [open $wrapper w]
    puts $sink "module kws_views_top ([join [lmap port $ports {lindex $port 0}] {, }]);"
    foreach port $ports {
        lassign $port name dir range
        puts $sink "  $dir $range$name;"
    }
    puts $sink "  $::design_top u_chip ([join [lmap port $ports {format .%s(%s) [lindex $port 0] [lindex $port 0]}] {, }]);"
    puts $sink "endmodule"
    close $sink
    run_logged [list read_verilog $wrapper] {ERROR|WARNING} "read_verilog wrapper"
    run_logged [list link_design kws_views_top] {ERROR|WARNING} "link_design wrapper"
    file delete $wrapper
    # Clocks as the functional constraints have them, propagated: the
    # model's clock tree arcs then count, as they do at a top with a tree
    create_clock -name clk -period 10 [get_ports clk]
    create_clock -name sck -period 40 [get_ports spi_sck]
    create_clock -name tck -period 100 [get_ports jtag_tck]
    set_propagated_clock [all_clocks]
    # The model's arcs carry no derate: the top applies the derates of
    # clocks.tcl to them, as the flat design does to its cells
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set_output_delay 0 -clock clk [get_ports wake*]
    set_load 5.0 [get_ports wake*]
    set arrivals {}
    foreach side {max min} {
        tee -quiet -variable path [list report_checks -to [get_ports {wake[0]}] -path_delay $side -digits 3]
        if {![regexp {([-0-9.]+)\s+data arrival time} $path -> arrival]} {
            fail "no timed $side path from clk to wake\[0\] through the model"
        }
        dict set arrivals $side $arrival
    }
    # The flat design's arrival at the same load, from the session that
    # wrote the model
    set flat_file [env_or VIEWS_FLAT ""]
    set compared ""
    if {$flat_file ne ""} {
        need_file $flat_file
        set source [open $flat_file]
        set flat [read $source]
        close $source
        dict for {side arrival} $arrivals {
            set expected [dict get $flat arrival_$side]
            if {abs($arrival - $expected) > max(0.01, 0.005 * abs($expected))} {
                fail "clk to wake\[0\] $side arrival $arrival ns through the model, $expected ns flat"
            }
        }
        # Each clock's least period in the model is the flat design's
        set periods {}
        dict for {key expected} $flat {
            if {![regexp {^period_(\S+)$} $key -> port]} {
                continue
            }
            set pattern "related_pin\\s*:\\s*\"$port\";\\s*timing_type\\s*:\\s*minimum_period;\\s*rise_constraint\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"\\)"
            if {![regexp $pattern $text -> period]} {
                fail "no minimum_period on $port"
            }
            if {abs($period - $expected) > max(0.01, 0.005 * $expected)} {
                fail "least period of $port is $period ns in the model, $expected ns flat"
            }
            lappend periods [format "%s %.2f" $port $period]
        }
        set compared [format " (flat %.3f / %.3f); least periods %s ns as flat" \
            [dict get $flat arrival_max] [dict get $flat arrival_min] [join $periods ", "]]
    }
    set width [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    return [format "%s, %.0f x %.0f um, %d pins, %d arc sets (%s), clk to wake\[0\] at 5 pF max/min %.3f / %.3f ns%s" \
        kws_chip_$corner $width $height [llength $lef_pins] $arcs \
        [join [lmap {role count} $roles {format "%s %d" $role $count}] ", "] \
        [dict get $arrivals max] [dict get $arrivals min] $compared]
}

# ==================================================================
# Netlists
# ==================================================================

proc check_netlist {} {
    need_file $::view
    link_plain_netlist $::view
    set block [ord::get_db_block]
    set insts [llength [$block getInsts]]
    set ports [llength [$block getBTerms]]
    set expected [def_count COMPONENTS]
    if {$insts != $expected} {
        fail "$insts instances, the DEF has $expected"
    }
    set physical 0
    foreach inst [$block getInsts] {
        if {[regexp $::physical_only [[$inst getMaster] getName]]} {
            incr physical
        }
    }
    return [format "%d instances (%d without Liberty, all pad-ring fillers, corners, bond pads), %d nets, %d ports" \
        $insts $physical [llength [$block getNets]] $ports]
}

proc check_pgnet {} {
    need_file $::view
    read_kit_lefs
    run_logged [list read_verilog $::view] {ERROR|STA-\d+\]} "read_verilog"
    run_logged [list link_design $::design_top] {ERROR} "link_design"
    set block [ord::get_db_block]
    set insts [llength [$block getInsts]]
    set expected [def_count COMPONENTS]
    if {$insts != $expected} {
        fail "$insts instances, the DEF has $expected"
    }
    set expected_ports [def_count PINS]
    if {[llength [$block getBTerms]] != $expected_ports} {
        fail "[llength [$block getBTerms]] ports, the DEF has $expected_ports"
    }
    set connected [dict create]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            } elseif {[$net getName] ni $::supply_nets} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
            } else {
                dict incr connected [$net getName]
            }
        }
    }
    if {[llength $open] > 0} {
        fail "[llength $open] supply pins off the supply nets: [lrange $open 0 4]"
    }
    set total 0
    dict for {net count} $connected {
        incr total $count
    }
    return [format "%d instances, %d ports, %d supply pins on %s" $insts [llength [$block getBTerms]] $total \
        [join [lmap {net count} $connected {format "%s %d" $net $count}] ", "]]
}

# ==================================================================
# Parasitics
# ==================================================================

proc check_spef {} {
    need_file $::view
    link_plain_netlist $::netlist_view
    run_logged [list read_spef $::view] {ERROR|WARNING} "read_spef"
    tee -quiet -variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "no annotation count"
    }
    set nets [llength [[ord::get_db_block] getNets]]
    # Unannotated drivers: outputs without a net (unused SRAM read
    # ports) and the pad-to-port nets, which have no wire
    if {$unannotated > 0.01 * $nets} {
        fail "$unannotated of $nets drivers have no parasitics"
    }
    set d_nets [lindex [exec grep -c {^\*D_NET} $::view] 0]
    return [format "%d nets in the SPEF, %d of the netlist's %d nets' drivers unannotated" \
        $d_nets $unannotated $nets]
}

# ==================================================================
# Constraints
# ==================================================================

proc check_sdc {} {
    set mode [env_or VIEWS_MODE ""]
    need_file $::view
    link_plain_netlist $::netlist_view
    # read_flow_sdc stops on any object that matches nothing
    set ::sdc_file $::view
    if {[catch {read_flow_sdc} message]} {
        fail [string trim $message]
    }
    set clocks {}
    foreach clock [all_clocks] {
        if {![get_property $clock is_propagated]} {
            fail "clock [get_name $clock] is not propagated"
        }
        lappend clocks [format "%s %g ns" [get_name $clock] [get_property $clock period]]
    }
    if {[llength $clocks] == 0} {
        fail "no clocks"
    }
    # Ports without delay and untimed ends are the modes' own choice
    # (scan ports bounded by set_max_delay, resets, straps); registers
    # without a clock, loops and the like are faults.
    set log [run_logged {check_setup} {not found|matched no|ERROR} "check_setup"]
    set allowed {input ports missing set_input_delay|output ports missing set_output_delay|unconstrained endpoints}
    set notes {}
    foreach line [split $log \n] {
        if {![regexp {^Warning: (.*)$} $line -> warning]} {
            continue
        }
        if {![regexp $allowed $warning]} {
            fail "check_setup: $warning"
        }
        regsub {^There (are|is) } $warning "" warning
        lappend notes [string trimright $warning .]
    }
    tee -quiet -variable checks [list report_checks -path_delay max -format end]
    if {![regexp {Endpoint} $checks]} {
        fail "report_checks found no path"
    }
    if {[llength $notes] == 0} {
        set notes {none}
    }
    return [format "mode %s, propagated clocks %s; check_setup: %s" \
        $mode [join $clocks ", "] [join $notes ", "]]
}

# ==================================================================

set checks {model check_model netlist check_netlist pgnet check_pgnet spef check_spef sdc check_sdc}
if {![dict exists $checks $kind]} {
    fail "unknown check '$kind'"
}
if {[catch {[dict get $checks $kind]} figures]} {
    puts $::errorInfo
    fail [string trim $figures]
}
puts "PASS  $kind $view: $figures"
