# Detailed route of mcr on M2 to M7
source [file join [file dirname [info script]] common.tcl]
open_stage global_route both
load_wire_models
set_wire_rc -clock -layer $clock_wire_layer
read_constraints_with_tree -global_routing
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/reports/detail_route.drc.rpt -droute_time_limit $route_time_limit \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_routing detail_route

set antennas [check_antennas -report_file $build_dir/reports/detail_route.antenna.rpt]
puts "antenna: $antennas violations on the routed wires"
if {$antennas > 0} {
    flow_fail "$antennas antenna violations on the routed wires"
}

save_stage detail_route
