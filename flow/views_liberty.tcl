# ------------------------------------------------------------------
# views_liberty.tcl    Liberty timing model of the chip at one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

set views_dir [env_or VIEWS_DIR  build/views]
set corner    [env_or VIEWS_CORNER typ]
set work_dir  [env_or VIEWS_WORK $views_dir/work]
set sdc_file  [env_or VIEWS_SDC  $work_dir/func_no_driver.sdc]
set spef      [env_or VIEWS_SPEF $views_dir/spef/kws_chip.nom.spef]
set model     [env_or VIEWS_MODEL $views_dir/lib/kws_chip_$corner.lib]

# Only this corner's libraries are loaded: with slow and fast loaded
# together, the fast model took the slow corner's least periods.
if {![info exists corner_libs($corner)]} {
    error "no libraries for corner $corner"
}
foreach file [list $sdc_file $spef] {
    if {![file exists $file]} {
        error "missing input: $file"
    }
}
set source [open $sdc_file]
set text [read $source]
close $source
if {[regexp -line {^\s*set_driving_cell} $text]} {
    error "$sdc_file has a set_driving_cell line: the model would count the driver into every arc"
}

# ==================================================================
# One corner
# ==================================================================

# VIEWS_ALSO_LOAD names a second corner to load beside the first. It is
# for views-test alone, which shows that the read-back catches a model
# written so.
set also [env_or VIEWS_ALSO_LOAD ""]
set corners [concat [list $corner] $also]
define_corners {*}$corners
foreach loaded $corners {
    foreach file $corner_libs($loaded) {
        read_liberty -corner $loaded $file
    }
}
read_db $build_dir/final.odb

# read_flow_sdc stops on any name that matches nothing
read_flow_sdc

# The corner's own copy of the wires, capacitance spread as in corners.tcl
file mkdir $work_dir
set source [open $spef]
set text [read $source]
close $source
if {![regexp {\*C_UNIT 1 PF} $text]} {
    error "$spef does not give capacitance in 1 PF units"
}
set scaled {}
foreach loaded $corners {
    set file $work_dir/[file rootname [file tail $model]].$loaded.spef
    set sink [open $file w]
    puts -nonewline $sink [string map [list "*C_UNIT 1 PF" "*C_UNIT $corner_capacitance($loaded) PF"] $text]
    close $sink
    read_spef -corner $loaded $file
    lappend scaled $file
}
unset text
report_parasitic_annotation

puts "views: corner $corner, capacitance x$corner_capacitance($corner)"
foreach side {max min} {
    puts "views: worst $side slack [corner_slack $corner $side]"
}

# Figures of the flat design that the read-back of the model must give
# again (views_check.tcl): the arrival at wake[0], and each clock's
# least period, keyed by its port
set reference [env_or VIEWS_FLAT $work_dir/kws_chip_$corner.flat]
file mkdir [file dirname $reference]
set flat [dict create]
foreach side {max min} {
    tee -quiet -variable path [list report_checks -corner $corner -path_delay $side -to [get_ports {wake[0]}] -digits 3]
    if {![regexp {([-0-9.]+)\s+data arrival time} $path -> arrival]} {
        error "no $side path to wake\[0\] in the flat design"
    }
    dict set flat arrival_$side $arrival
}
tee -quiet -variable periods [list report_clock_min_period -corner $corner]
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![regexp -line "^$name period_min = (\\S+)" $periods -> period]} {
        error "no least period of $name in the flat design"
    }
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    dict set flat period_$port $period
}
set sink [open $reference w]
puts $sink $flat
close $sink
puts "views: flat figures: $flat"

file mkdir [file dirname $model]
write_timing_model -corner $corner -library_name kws_chip_$corner -cell_name kws_chip $model
file delete {*}$scaled
puts [format "views: wrote %s (%d bytes)" $model [file size $model]]
