# Picture of the routing congestion of one stage's DEF, from a global route that OpenROAD runs on it
source [file join [file dirname [info script]] settings.tcl]
set stage $::env(FLOW_PICTURE_STAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/$stage.def
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion

save_image -width 1000 -display_option [list "Heat Maps/Routing Congestion" true] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $build_dir/$stage.congestion.png
