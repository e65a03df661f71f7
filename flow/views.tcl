# Hand-off views of mcr at one corner (FLOW_VIEW_CORNER): a mode's constraints as resolved after the tree
# (FLOW_VIEW_MODE), or else the timing model, and at the slow corner the abstract LEF
source [file join [file dirname [info script]] common.tcl]

# One corner a session. With both loaded, the fast model takes the slow clock-to-output and hides hold at the top.
set corner $::env(FLOW_VIEW_CORNER)
if {$corner ni {slow fast}} {
    flow_fail "FLOW_VIEW_CORNER must be slow or fast, not $corner"
}
set mode [expr {[info exists ::env(FLOW_VIEW_MODE)] ? $::env(FLOW_VIEW_MODE) : ""}]
if {$mode ni {"" func shift}} {
    flow_fail "FLOW_VIEW_MODE must be func or shift, not $mode"
}
set views_dir [expr {[info exists ::env(FLOW_VIEW_DIR)] ? $::env(FLOW_VIEW_DIR) : "$build_dir/views"}]
file mkdir $views_dir

# The writers put the tool's name and version on their first line. It is replaced by a line of our own, so that a
# view holds nothing that changes with the tool's build and the committed copies stay equal to the built ones.
proc write_with_header {written path header} {
    set input [open $written]
    set lines [split [read -nonewline $input] \n]
    close $input
    if {![regexp {generated-by:} [lindex $lines 0]]} {
        flow_fail "$written does not start with the writer's line"
    }
    set output [open $path w]
    puts $output $header
    puts $output [join [lrange $lines 1 end] \n]
    close $output
    file delete $written
    puts "views: $path"
}

set corner_names {slow SS fast FF}
foreach library [set ::${corner}_libs] {
    read_liberty $library
}
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# Constraints as the timer resolves them
# Each port budget comes out as a number against one register's clock pin, the one nearest the mean arrival,
# so the file needs neither the sign-off helper nor a timing session of its own to mean the same.
if {$mode ne ""} {
    set sdc [set ::${mode}_sdc]
    set ::clock_tree_built 1
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $views_dir/mcr_${mode}_$corner.sdc.raw
    write_with_header $views_dir/mcr_${mode}_$corner.sdc.raw $views_dir/mcr_${mode}_$corner.sdc \
        "# mcr $mode mode, resolved on the routed layout at the $corner corner ([dict get $corner_names $corner]) by make views"
    exit 0
}

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/mcr.lef.raw
    write_with_header $views_dir/mcr.lef.raw $views_dir/mcr.lef "# mcr abstract, written from the routed layout by make views"
}

# Timing model
# It is written from the resolved functional constraints without their driving cells, which it would count into
# every arc.
set resolved_sdc $views_dir/mcr_func_$corner.sdc
if {![file exists $resolved_sdc]} {
    flow_fail "no resolved constraints $resolved_sdc"
}
set sdc_in [open $resolved_sdc]
set sdc_out [open $views_dir/model_$corner.sdc w]
foreach line [split [read $sdc_in] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out

read_constraints $views_dir/model_$corner.sdc
write_timing_model -library_name mcr_$corner -cell_name mcr $views_dir/mcr_$corner.lib.raw
write_with_header $views_dir/mcr_$corner.lib.raw $views_dir/mcr_$corner.lib \
    "/* mcr timing model at the $corner corner ([dict get $corner_names $corner]), written from the routed layout by make views */"
