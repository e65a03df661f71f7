# Picture of one stage's DEF, with the supply nets hidden so the cells, macros and pins show
source [file join [file dirname [info script]] settings.tcl]
set stage $::env(FLOW_PICTURE_STAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/$stage.def

save_image -width 1400 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/$stage.png
