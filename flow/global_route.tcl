# Global route of mcr, with timing repaired on its wires and the antenna rules checked
source [file join [file dirname [info script]] common.tcl]
open_stage shift_hold both
load_wire_models
set_wire_rc -clock -layer $clock_wire_layer
read_constraints_with_tree -placement
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
hold_port_buffers

# Route
# No overflow is accepted: detailed routing starts only from a clean global route.
proc route_globally {stage} {
    tee -variable routing [list global_route -verbose \
        -congestion_report_file $::build_dir/reports/$stage.congestion.rpt]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $routing -> usage horizontal vertical overflow]} {
        flow_fail "no congestion table in the global route's report"
    }
    puts "congestion: global route uses $usage% of the tracks, overflow $overflow ($horizontal horizontal, $vertical vertical)"
    if {$overflow > 0} {
        flow_fail "global route overflows by $overflow"
    }
}
route_globally global_route
estimate_parasitics -global_routing
report_corner_summary global_route "global routes, before repair"

# Repair on the global routes
set_dont_touch [clock_tree_cells]
set before [dict create]
foreach inst [[block] getInsts] {
    dict set before [$inst getName] 1
}
global_route -start_incremental
repair_design -case_ports -slew_margin $slew_margin -cap_margin $slew_margin
repair_scan_enable_slew 0 -global_routing
hold_scan_enable_tree 1
repair_timing -setup -setup_margin $route_setup_margin {*}$setup_repair_options
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
if {$route_repair_after_hold} {
    repair_design -case_ports -slew_margin $slew_margin -cap_margin $slew_margin
}
hold_scan_enable_tree 0
detailed_placement
global_route -end_incremental
unset_dont_touch [clock_tree_cells]
set added 0
foreach inst [[block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
    }
}
puts "timing: repair on the global routes added $added cells"

global_connect
if {[catch {check_placement -verbose -report_file_name $build_dir/reports/global_route.placement.rpt} message]} {
    flow_fail "illegal placement: $message"
}
check_supplies
check_scan_enable_fanout global_route
estimate_parasitics -global_routing
report_corner_summary global_route "global routes"
report_timing_summary global_route "propagated clocks, global routes"

# Antennas
# The kit's technology LEF states no antenna rules, so the check is expected to find nothing.
set antennas [check_antennas -report_file $build_dir/reports/global_route.antenna.rpt]
puts "antenna: $antennas violations on the global routes"
if {$antennas > 0} {
    flow_fail "$antennas antenna violations on the global routes"
}

save_stage global_route
