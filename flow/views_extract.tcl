# ------------------------------------------------------------------
# views_extract.tcl    SPEF of the final layout
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set views_dir [env_or VIEWS_DIR  build/views]
set rules     [env_or VIEWS_RULES $platform_dir/IHP_rcx_patterns.rules]
set output    [env_or VIEWS_SPEF $views_dir/spef/kws_chip.nom.spef]

set source [open $rules]
set models [regexp -all -line {^DensityModel\s+\d+} [read $source]]
close $source
puts "views: $rules holds $models extraction model(s)"

read_kit_lefs
read_def $build_dir/final.def

define_process_corner -ext_model_index 0 nom
extract_parasitics -ext_model_file $rules
file mkdir [file dirname $output]
write_spef $output
puts [format "views: wrote %s (%d bytes)" $output [file size $output]]
