# ------------------------------------------------------------------
# picture.tcl    Layout pictures of a stage
# ------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage   [env_or FLOW_STAGE 5_place]
set picture [env_or FLOW_PICTURE $build_dir/$stage.png]

read_kit_lefs
read_def $build_dir/$stage.def

# Without a window only save_image's own display options apply. The
# first picture leaves the grid out, so that the cells show the L.
save_image -width 2000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $picture

save_image -width 2000 \
    -display_option {Nets/Power true} \
    -display_option {Nets/Ground true} \
    [file rootname $picture]_grid.png
