# Picture of one stage's DEF, with the supply nets hidden so the cells, macros and pins show
source [file join [file dirname [info script]] settings.tcl]
set stage $::env(FLOW_PICTURE_STAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/$stage.def

# With FLOW_PICTURE_NETS=clock only the clock nets are drawn, over the cells
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
set suffix ""
if {[info exists ::env(FLOW_PICTURE_NETS)] && $::env(FLOW_PICTURE_NETS) eq "clock"} {
    lappend options -display_option {Nets/Signal false}
    set suffix .clock
}
save_image -width 1400 {*}$options $build_dir/$stage$suffix.png
