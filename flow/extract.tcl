# ------------------------------------------------------------------
# extract.tcl    Parasitics of a routed stage
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage [env_or FLOW_STAGE 7_route]

read_kit_lefs
read_def $build_dir/$stage.def

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/$stage.spef
