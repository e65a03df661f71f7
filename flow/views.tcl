# Hand-off views of mcr: the abstract LEF, and the Liberty timing model of one corner (FLOW_VIEW_CORNER)
source [file join [file dirname [info script]] common.tcl]

# One corner a session. With both loaded, the fast model takes the slow clock-to-output and hides hold at the top.
set corner $::env(FLOW_VIEW_CORNER)
if {$corner ni {slow fast}} {
    flow_fail "FLOW_VIEW_CORNER must be slow or fast, not $corner"
}
foreach library [set ::${corner}_libs] {
    read_liberty $library
}
read_db $build_dir/final.odb
file mkdir $build_dir/views

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/mcr.lef
    puts "views: $build_dir/views/mcr.lef"
}

# The model is written without the driving cells of the constraints, which it would count into every arc.
set sdc_in [open $func_sdc]
set sdc_out [open $build_dir/views/model.sdc w]
foreach line [split [read $sdc_in] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out

read_spef $build_dir/final.spef
read_constraints $build_dir/views/model.sdc
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $build_dir/views/model.sdc
write_timing_model -library_name mcr_$corner -cell_name mcr $build_dir/views/mcr_$corner.lib
puts "views: $build_dir/views/mcr_$corner.lib"
