# ------------------------------------------------------------------
# report_clock.tcl    Clock insertion, skew and slew from the pads
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

set stage  [env_or FLOW_STAGE  final]
set corner [env_or FLOW_CORNER slow]
set mode   [env_or FLOW_MODE   func]

# Limits, which a test of the check tightens
set insertion_limit [env_or CLOCK_INSERTION_LIMIT 3.5]
set skew_limit      [env_or CLOCK_SKEW_LIMIT      0.6]
set wake_limit      [env_or CLOCK_WAKE_LIMIT      1.3]
set slew_limit      [env_or CLOCK_SLEW_LIMIT      0.150]
set spare_tolerance [env_or CLOCK_SPARE_TOLERANCE $spare_clock_tolerance]

# A test case edits the layout here, to show that the checks fail
set edit [env_or FLOW_CLOCK_EDIT ""]

# One corner a session, so that every arrival is that corner's
define_corners $corner
foreach file $corner_libs($corner) {
    read_liberty -corner $corner $file
}
read_db $build_dir/$stage.odb
if {$edit ne ""} {
    source $edit
}
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    read_stage_parasitics $stage $report_dir/clock_$stage [list $corner]
} else {
    estimate_parasitics -placement
}

# ==================================================================
# Sinks
# ==================================================================

set wake_registers [get_cells -filter "is_sequential==1" \
                        [get_fanin -to [get_ports {wake[*]}] -startpoints_only -only_cells]]

proc is_macro {cell} {
    return [[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]
}

# Register clock pins of one clock, split into macros, wake registers,
# spare flops and the rest. Clock gates root their subtrees and are
# clocked early on purpose, so they are left out. The spare flops' gates
# open on test_mode and on the spare clock net, so timing analysis sees
# them clocked in every mode, and their branch is timed on its own.
proc clock_sinks {clock} {
    set sinks [dict create registers {} macros {} wake {} spares {}]
    foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock]] \
                     -filter "is_clock==1"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $::clock_gate_cells} {
            continue
        }
        if {[string match spare_g* [get_full_name $cell]]} {
            dict lappend sinks spares $pin
        } elseif {[is_macro $cell]} {
            dict lappend sinks macros $pin
        } elseif {[lsearch -exact $::wake_registers $cell] >= 0} {
            dict lappend sinks wake $pin
        } else {
            dict lappend sinks registers $pin
        }
    }
    return $sinks
}

# Arrival of the clock edge at each pin, from the clock port. Behind an
# inverter the pin falls with the rising edge, and its rise comes half a
# period later, so the earlier of the two is the insertion.
proc arrival_figures {pins} {
    set values {}
    foreach pin $pins {
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        if {[string is double -strict $rise] && [string is double -strict $fall]
            && abs($rise) < 1e6 && abs($fall) < 1e6} {
            lappend values [expr {min($rise, $fall)}]
        }
    }
    set values [lsort -real $values]
    if {[llength $values] == 0} {
        return {0 0 0 0}
    }
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list [llength $values] [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

# ==================================================================
# Figures
# ==================================================================

set lines {}
set passed 0
set failed 0

proc verdict {ok name text} {
    if {$ok} {
        incr ::passed
        lappend ::lines [format "PASS  %-22s %s" $name $text]
    } else {
        incr ::failed
        lappend ::lines [format "FAIL  %-22s %s" $name $text]
    }
}

proc figure {name text} {
    lappend ::lines [format "      %-22s %s" $name $text]
}

lappend lines "stage $stage, corner $corner, mode $mode, [expr {$routed ? {extracted} : {placement estimate}}]"

set slowest_slew 0.0
set slowest_pin  ""
foreach clock {clk sck tck} {
    set sinks [clock_sinks $clock]
    unset -nocomplain register_first register_last
    foreach group {registers wake macros} {
        set pins [dict get $sinks $group]
        if {[llength $pins] == 0} {
            continue
        }
        lassign [arrival_figures $pins] count first mean last
        set text [format "%5d pins  min %.3f  mean %.3f  max %.3f ns" $count $first $mean $last]
        set spread [expr {$last - $first}]
        if {$corner eq "slow" && $clock eq "clk"} {
            verdict [expr {$last < $insertion_limit}] "$clock $group insertion" "$text, limit $insertion_limit"
        } else {
            figure "$clock $group insertion" $text
        }
        if {$group eq "registers"} {
            verdict [expr {$spread <= $skew_limit}] "$clock register skew" \
                [format "%.3f ns, limit %.2f" $spread $skew_limit]
            set mean_registers $mean
            set register_first $first
            set register_last $last
        }
        if {$group eq "wake" && $corner eq "slow"} {
            verdict [expr {$last <= $wake_limit}] "$clock wake branch" \
                [format "%.3f ns, target %.2f" $last $wake_limit]
        }
        if {$group eq "macros"} {
            figure "$clock macro lead" [format "%.3f ns ahead of the mean register" [expr {$mean_registers - $mean}]]
        }
        foreach pin $pins {
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $slowest_slew} {
                set slowest_slew $slew
                set slowest_pin [get_full_name $pin]
            }
        }
    }

    # Every spare flop is clocked, in functional use as in shift, and
    # its delayed branch brings it within the register tree's spread at
    # the slow corner, give or take the branch's tolerance
    set spares [dict get $sinks spares]
    if {[llength $spares] > 0} {
        lassign [arrival_figures $spares] clocked first mean last
        verdict [expr {$clocked == [llength $spares]}] "$clock spare flops" \
            [format "%d of %d clocked in this mode" $clocked [llength $spares]]
        if {$clocked > 0} {
            set text [format "%5d pins  min %.3f  mean %.3f  max %.3f ns" $clocked $first $mean $last]
            if {$corner eq "slow" && [info exists register_first]} {
                verdict [expr {$first >= $register_first - $spare_tolerance && $last <= $register_last + $spare_tolerance}] \
                    "$clock spare insertion" [format "%s, registers %.3f to %.3f +- %.2f" \
                    $text $register_first $register_last $spare_tolerance]
            } else {
                figure "$clock spare insertion" $text
            }
        }
        foreach pin $spares {
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew] && $slew > $slowest_slew} {
                set slowest_slew $slew
                set slowest_pin [get_full_name $pin]
            }
        }
    }
}

set slew_text [format "%.0f ps at %s" [expr {1000.0 * $slowest_slew}] $slowest_pin]
if {$corner eq "typ"} {
    verdict [expr {$slowest_slew <= $slew_limit}] "clock pin slew" "$slew_text, limit [expr {round(1000 * $slew_limit)}] ps"
} else {
    figure "clock pin slew" $slew_text
}

lappend lines "$passed passed, $failed failed"

# A run with a tightened limit, the check's own test, keeps its report
# apart from the real one
set suffix ""
foreach name {CLOCK_INSERTION_LIMIT CLOCK_SKEW_LIMIT CLOCK_WAKE_LIMIT CLOCK_SLEW_LIMIT CLOCK_SPARE_TOLERANCE} {
    if {[info exists ::env($name)]} {
        set suffix _limits
    }
}
if {$edit ne ""} {
    set suffix _[file rootname [file tail $edit]]
}
set report [open $report_dir/clock_${stage}_${mode}_${corner}$suffix.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {$failed > 0} {
    exit 1
}
