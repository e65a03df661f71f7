# Hold ECO of mcr in the scan shift mode, on the routed database and its extracted parasitics
source [file join [file dirname [info script]] common.tcl]
open_stage detail_route both
load_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
hold_port_buffers

# Shift-mode timing with the routed wires
# Hold repair at placement left the shift mode's crossings and port paths at a margin of 10 ps, and the
# routed wires took up to 38 ps of it back (run 11).
proc read_extracted {sdc stage} {
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::build_dir/$stage.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::build_dir/$stage.spef
    }
    set ::clock_tree_built 1
    read_constraints $sdc
}
# With eco_function_hold, the functional mode's hold is repaired first, on the same parasitics, so that the repair
# on the global routes needs no margin for what routing takes from a few paths. Its constraints are read first and
# taken off by the first new mode, so that neither mode times with the other's.
if {$eco_function_hold} {
    read_extracted $func_sdc eco_before
    report_corner_summary eco "functional mode, extracted, before the ECO"
} else {
    read_extracted $shift_sdc eco_before
    report_corner_summary eco "shift mode, extracted, before the ECO"
}

# Repair
set before [dict create]
foreach inst [[block] getInsts] {
    dict set before [$inst getName] 1
}
global_route -start_incremental
set_dont_touch [clock_tree_cells]
hold_scan_enable_tree 1
# With eco_setup_margin (the derivative), setup is repaired first on the routed wires: the detailed router can take
# back what the repair on the global routes gave a long path, and the hold repair that follows keeps its fixes.
if {$eco_function_hold && [info exists eco_setup_margin]} {
    repair_timing -setup -setup_margin $eco_setup_margin {*}$setup_repair_options
    report_corner_summary eco "functional mode, after its setup repair"
}
if {$eco_function_hold} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
    report_corner_summary eco "functional mode, after its hold repair"
    set_mode shift
    read_constraints $shift_sdc
    set_propagated_clock [all_clocks]
    report_corner_summary eco "shift mode, extracted, before its hold repair"
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
hold_scan_enable_tree 0
unset_dont_touch [clock_tree_cells]
set padded [pad_port_loads $eco_hold_ports $eco_hold_margin hold_eco_]

# scan_in is timed in both modes: in shift against the fabric clock's mean arrival for hold, and in the
# functional mode with the link budget and a bound of one core period for setup. At the slow corner that leaves
# about 350 ps for the path, and the padding from placement took up to 425 ps (run 12). The ECO gives back what
# the shift mode does not need, down to eco_trim_margin.
set trimmed [trim_port_loads $trim_ports $eco_trim_margin]
puts "timing: $trimmed hold buffers taken off the paths from $trim_ports"
global_connect
detailed_placement
global_route -end_incremental
set added 0
foreach inst [[block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
    }
}
puts "timing: the ECO added $added cells, $padded of them in front of the first loads of $eco_hold_ports"

# Route the changes
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/reports/eco.drc.rpt -droute_time_limit $route_time_limit \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_routing eco
if {[catch {check_placement -verbose -report_file_name $build_dir/reports/eco.placement.rpt} message]} {
    flow_fail "illegal placement: $message"
}
check_supplies
check_scan_enable_fanout eco

# The database is saved before the check, since extraction drops the router's patches
save_stage eco
read_extracted $shift_sdc eco_after
report_corner_summary eco "shift mode, extracted, after the ECO"
