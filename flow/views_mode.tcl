# ------------------------------------------------------------------
# views_mode.tcl    Constraints of one mode after the clock tree
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set views_dir [env_or VIEWS_DIR build/views]
set mode      [env_or VIEWS_MODE func]
set output    [env_or VIEWS_MODE_SDC $views_dir/sdc/kws_chip.$mode.sdc]

if {$mode ni {func bist shift capture}} {
    error "unknown mode $mode"
}

read_kit_libs
read_db $build_dir/final.odb

set ::clock_tree_built 1
set ::sdc_file constraints/$mode.sdc
read_flow_sdc

set unpropagated {}
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        lappend unpropagated [get_name $clock]
    }
}
if {[llength $unpropagated] > 0} {
    error "clocks not propagated in $mode: $unpropagated"
}

file mkdir [file dirname $output]
write_sdc $output
puts [format "views: mode %s, %d clocks, wrote %s (%d bytes)" \
    $mode [llength [all_clocks]] $output [file size $output]]
