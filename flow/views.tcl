# ------------------------------------------------------------------
# views.tcl    Hand-off views of the final database: LEF abstract and
#              netlists
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set views_dir [env_or VIEWS_DIR build/views]
file mkdir $views_dir

read_kit_libs
read_db $build_dir/final.odb

set block [ord::get_db_block]
if {[$block getName] ne $design_top} {
    error "final.odb holds [$block getName], not $design_top"
}

write_abstract_lef $views_dir/kws_chip.lef
write_verilog $views_dir/kws_chip.v
write_verilog -include_pwr_gnd $views_dir/kws_chip.pg.v

set die [$block getDieArea]
puts [format "views: die %.3f x %.3f um, %d instances, %d ports" \
    [um [expr {[$die xMax] - [$die xMin]}]] [um [expr {[$die yMax] - [$die yMin]}]] \
    [llength [$block getInsts]] [llength [$block getBTerms]]]
foreach file {kws_chip.lef kws_chip.v kws_chip.pg.v} {
    puts [format "views: wrote %s (%d bytes)" $views_dir/$file [file size $views_dir/$file]]
}
