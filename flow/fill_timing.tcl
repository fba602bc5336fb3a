# ------------------------------------------------------------------
# fill_timing.tcl    Metal fill in the extraction and the timing
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

set work      [env_or FILL_WORK   build/fill_timing]
set step      [env_or FILL_STEP   extract]
set state     [env_or FILL_STATE  nofill]
set shapes    [env_or FILL_SHAPES $work/fill_shapes.txt]
set fill_net  [env_or FILL_NET    FILL_GND]
set def_file  [env_or FILL_DEF    $build_dir/final.def]
set path_count [env_or FILL_PATHS 200]

if {$state ni {nofill fill}} {
    error "FILL_STATE is $state, not nofill or fill"
}
file mkdir $work/$state

# ==================================================================
# Fill as special wires
# ==================================================================

# Each line of the shapes file is 'LAYER x0 y0 x1 y1' in DEF units.
# The boxes join one special net of ground type, which has no pins:
# the extractor counts coupling to it as capacitance to ground.
proc add_fill {file net_name} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    if {[$block findNet $net_name] ne "NULL"} {
        error "net $net_name is already in the design"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]
    set source [open $file]
    set counts [dict create]
    set layers [dict create]
    while {[gets $source line] >= 0} {
        lassign $line name x0 y0 x1 y1
        if {![dict exists $layers $name]} {
            set layer [$tech findLayer $name]
            if {$layer eq "NULL"} {
                error "fill layer $name is not in the technology"
            }
            dict set layers $name $layer
        }
        odb::dbSBox_create $wire [dict get $layers $name] $x0 $y0 $x1 $y1 FILLWIRE
        dict incr counts $name
    }
    close $source
    set total 0
    dict for {name count} $counts {
        puts [format "fill %-10s %d boxes" $name $count]
        incr total $count
    }
    if {$total == 0} {
        error "no fill boxes in $file"
    }
    puts "fill total $total boxes on net $net_name"
    return $total
}

# ==================================================================
# Extraction
# ==================================================================

if {$step eq "extract"} {
    read_kit_lefs
    read_def $def_file
    if {$state eq "fill"} {
        if {![file exists $shapes]} {
            error "no fill shapes: $shapes (flow/fill_shapes.py)"
        }
        add_fill $shapes $fill_net
    } else {
        write_db $work/final.odb
    }
    # As flow/extract.tcl
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $work/$state/final.spef
    puts "FILL_TIMING extract $state done"
    exit 0
}

if {$step ne "sta"} {
    error "FILL_STEP is $step, not extract or sta"
}

# ==================================================================
# Timing of one mode at one corner
# ==================================================================

set mode   [env_or FILL_MODE   func]
set corner [env_or FILL_CORNER slow]
if {$corner ni {slow fast}} {
    error "FILL_CORNER is $corner, not slow or fast"
}
set mode_sdc constraints/$mode.sdc
if {![file exists $mode_sdc]} {
    error "no constraints for mode $mode: $mode_sdc"
}
set spef $work/$state/final.spef
if {![file exists $spef]} {
    error "no parasitics: $spef"
}

# The extracted wires spread for the corner, as read_stage_parasitics
# spreads them: max RC at the slow corner, min RC at the fast one.
set source [open $spef]
set text [read $source]
close $source
set scaled_spef $work/$state/$corner.spef
if {![file exists $scaled_spef] || [file mtime $scaled_spef] < [file mtime $spef]} {
    set scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $corner_capacitance($corner) PF"] $text]
    if {$scaled eq $text} {
        error "no '*C_UNIT 1 PF' in $spef"
    }
    # Sessions of one corner may run side by side: each writes its own
    # copy and renames it into place.
    set sink [open $scaled_spef.[pid] w]
    puts -nonewline $sink $scaled
    close $sink
    file rename -force $scaled_spef.[pid] $scaled_spef
}
unset text

suppress_message STA 1212
foreach file $corner_libs($corner) {
    read_liberty $file
}
read_db $work/final.odb
read_spef $scaled_spef

# Constraints as sign-off reads them: the mode's SDC from the project's
# root with the tree built, every real clock propagated, on-chip
# variation, and the asynchronous and gating checks on.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $corner
source $mode_sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# A load set by the SDC after an arrival was asked for reaches the
# nets only once the parasitics are read again (as sign-off does).
read_spef $scaled_spef

# Name of a pin, port or clock; '-' for none (an unclocked start)
proc object_name {object} {
    if {$object in {"" NULL}} {
        return -
    }
    return [get_full_name $object]
}

# Worst paths, one line an endpoint: side, slack, endpoint, startpoint,
# launching and capturing clock
set tag ${mode}_${corner}
set table [open $work/$state/$tag.tsv w]
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count $path_count \
                  -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack eq "" || abs($slack) > 1e6} {
            continue
        }
        puts $table [join [list $side [format %.4f $slack] \
            [object_name [get_property $end endpoint]] \
            [object_name [get_property $end startpoint]] \
            [object_name [get_property $end startpoint_clock]] \
            [object_name [get_property $end endpoint_clock]]] \t]
    }
    report_checks -path_delay $side -group_path_count 3 -sort_by_slack \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 \
        > $work/$state/${tag}_$side.rpt
}
close $table
puts "FILL_TIMING sta $state $mode $corner done"
