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
    # ports, the spare logic's outputs) and the pad-to-port nets, which
    # have no wire. Outputs without a net are counted and set apart.
    set open_outputs 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
                incr open_outputs
            }
        }
    }
    if {$unannotated - $open_outputs > 0.01 * $nets} {
        fail "$unannotated of $nets drivers have no parasitics, $open_outputs of them outputs without a net"
    }
    set d_nets [lindex [exec grep -c {^\*D_NET} $::view] 0]
    return [format "%d nets in the SPEF, %d of the netlist's %d nets' drivers unannotated, %d of them outputs without a net" \
        $d_nets $unannotated $nets $open_outputs]
}

# ==================================================================
# Constraints
# ==================================================================

proc read_sdc_view {file} {
    need_file $file
    link_plain_netlist $::netlist_view
    # read_flow_sdc stops on any object that matches nothing
    set ::sdc_file $file
    if {[catch {read_flow_sdc} message]} {
        fail [string trim $message]
    }
}

# Bus members as one name, scan_in[0:7], where the indices run on
proc short_names {names} {
    set buses {}
    set plain {}
    foreach name $names {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            dict lappend buses $base $index
        } else {
            lappend plain $name
        }
    }
    dict for {base indices} $buses {
        set indices [lsort -integer -unique $indices]
        set first [lindex $indices 0]
        set last [lindex $indices end]
        if {[llength $indices] > 1 && $last - $first == [llength $indices] - 1} {
            lappend plain "$base\[$first:$last\]"
        } else {
            foreach index $indices {
                lappend plain "$base\[$index\]"
            }
        }
    }
    return $plain
}

# check_setup -verbose as a dict of kind and names. Registers without a
# clock, loops and the like, and any line that does not parse, fail.
proc setup_warnings {} {
    set log [run_logged {check_setup -verbose} {not found|matched no|ERROR} "check_setup"]
    set kinds {
        {input ports? missing set_input_delay} input_delay
        {output ports? missing set_output_delay} output_delay
        {unconstrained endpoints?} endpoints
    }
    set warnings {}
    set current ""
    foreach line [split $log \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count text]} {
            set current ""
            foreach {pattern kind} $kinds {
                if {[regexp "^$pattern\$" $text]} {
                    set current $kind
                }
            }
            if {$current eq ""} {
                fail "check_setup: [string trim $line]"
            }
            dict set warnings $current {}
            dict set counts $current $count
        } elseif {$current ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
            dict lappend warnings $current $name
        } else {
            fail "check_setup: unparsed line '[string trim $line]'"
        }
    }
    dict for {kind names} $warnings {
        if {[llength $names] != [dict get $counts $kind]} {
            fail "check_setup: [dict get $counts $kind] $kind counted, [llength $names] named"
        }
    }
    return $warnings
}

# What the constraints in this session make of the netlist: clocks,
# ports and macro pins held by case analysis, check_setup's lists,
# worst slack and TNS
proc sdc_figures {} {
    set figures [dict create clocks {} case {} macro_case {} warnings [setup_warnings]]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set object [get_clocks $clock]
        dict lappend figures clocks [list $clock [get_property $object period] \
            [get_property $object is_propagated]]
    }
    foreach port [lsort [lmap port [get_ports *] {get_full_name $port}]] {
        set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
        if {$value ne "X"} {
            dict lappend figures case [list $port $value]
        }
    }
    foreach inst [macro_instances] {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            set value [sta::pin_case_logic_value $pin]
            if {$value ne "X"} {
                dict lappend figures macro_case [list [get_full_name $pin] $value]
            }
        }
    }
    foreach side {max min} {
        tee -quiet -variable slack [list report_worst_slack -$side -digits 4]
        tee -quiet -variable total [list report_tns -$side -digits 4]
        dict set figures slack_$side "[string trim $slack], [string trim $total]"
    }
    return $figures
}

# Figures of the project's constraints of one mode on the same netlist,
# for the read-back of the written file to compare with
proc check_sdc_source {} {
    set output [env_or VIEWS_FIGURES ""]
    if {$output eq ""} {
        fail "no VIEWS_FIGURES file to write"
    }
    set ::clock_tree_built 1
    read_sdc_view $::view
    set figures [sdc_figures]
    file mkdir [file dirname $output]
    set sink [open $output w]
    puts $sink $figures
    close $sink
    return "figures in $output"
}

proc check_sdc {} {
    set mode [env_or VIEWS_MODE ""]
    set source_file [env_or VIEWS_FIGURES ""]
    need_file $source_file
    set source [open $source_file]
    set expected [read $source]
    close $source
    read_sdc_view $::view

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
    tee -quiet -variable checks [list report_checks -path_delay max -format end]
    if {![regexp {Endpoint} $checks]} {
        fail "report_checks found no path"
    }

    # Same figures as the mode's own constraints
    set figures [sdc_figures]
    set labels {
        clocks     "clocks"
        case       "ports under case analysis"
        macro_case "macro pins under case analysis"
        warnings   "check_setup lists"
        slack_max  "setup slack"
        slack_min  "hold slack"
    }
    dict for {key label} $labels {
        set here [dict get $figures $key]
        set there [dict get $expected $key]
        if {$here ne $there} {
            fail "$label differ from constraints/$mode.sdc: [expr {$here eq {} ? {none} : $here}] here,\
                [expr {$there eq {} ? {none} : $there}] there"
        }
    }

    # An input without input delay must be bounded by set_max_delay, and
    # an endpoint that check_setup calls unconstrained must be timed by
    # that bound from such an input. The timer in use counts neither
    # bound as a constraint.
    set warnings [dict get $figures warnings]
    set bounded {}
    if {[dict exists $warnings input_delay]} {
        set bounded [dict get $warnings input_delay]
    }
    foreach port $bounded {
        tee -quiet -variable path [list report_checks -from [get_ports $port] -path_delay max -format end]
        if {![regexp {max_delay/\S+ group} $path]} {
            fail "input $port has neither set_input_delay nor set_max_delay"
        }
        puts "input $port: no input delay, bounded by set_max_delay"
    }
    set heads {}
    set starts {}
    if {[dict exists $warnings endpoints]} {
        foreach pin [dict get $warnings endpoints] {
            # A spare flop has no clock while test_mode is 0, so its data
            # pins are no endpoints of that mode
            set owner [get_full_name [get_cells -of_objects [get_pins $pin]]]
            if {[string match spare_g*_flop_* $owner]
                && [llength [get_property [get_pins $owner/CLK] clocks]] == 0} {
                puts "endpoint $pin: spare flop without a clock in this mode"
                continue
            }
            tee -quiet -variable path [list report_checks -to [get_pins $pin] -path_delay max -digits 3]
            if {![regexp {Startpoint: (\S+) \(input port\)} $path -> start]
                || $start ni $bounded || ![regexp {\smax_delay\n} $path]} {
                fail "endpoint $pin is unconstrained"
            }
            puts "endpoint $pin: timed by the set_max_delay from $start alone"
            lappend heads $pin
            lappend starts $start
        }
    }
    if {[dict exists $warnings output_delay]} {
        fail "outputs without set_output_delay: [dict get $warnings output_delay]"
    }

    set notes [list "as constraints/$mode.sdc on this netlist (case values, check_setup lists, worst slack and TNS)"]
    set held [lmap item [dict get $figures case] {join $item " = "}]
    set macro_pins {}
    foreach item [dict get $figures macro_case] {
        lassign $item pin value
        dict lappend macro_pins $value [lindex [split $pin /] end]
    }
    dict for {value names} $macro_pins {
        lappend held "[llength $names] macro pins [join [lsort -unique $names] {, }] = $value"
    }
    if {[llength $held] > 0} {
        lappend notes "held by set_case_analysis [join $held {, }]"
    }
    if {[llength $bounded] > 0} {
        lappend notes "no input delay, bounded by set_max_delay [join [short_names $bounded] {, }]"
    }
    if {[llength $heads] > 0} {
        lappend notes "timed by that bound alone [join $heads {, }] (from [join [short_names $starts] {, }])"
    }
    return [format "mode %s, propagated clocks %s; %s" $mode [join $clocks ", "] [join $notes "; "]]
}

# ==================================================================

set checks {model check_model netlist check_netlist pgnet check_pgnet spef check_spef sdc check_sdc
            sdc_source check_sdc_source}
if {![dict exists $checks $kind]} {
    fail "unknown check '$kind'"
}
if {[catch {[dict get $checks $kind]} figures]} {
    puts $::errorInfo
    fail [string trim $figures]
}
puts "PASS  $kind $view: $figures"
