# Routing of the release 1.1 ECO: the new and touched nets, with every other wire in place
source [file join [file dirname [info script]] eco_common.tcl]
set eco_route_rounds 3
open_eco_stage eco_shift
set released [read_released]
read_constraints_with_tree -global_routing

# Routing
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/reports/eco_route.drc.rpt -droute_time_limit $route_time_limit \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Routes that end in violations
# The router stops when its count of violations no longer falls, and a further call goes on from the wires it
# left. In the trials the violations stood over the banks, where the new logic's wires from the far branches
# cross, and taking the wires off the named nets to route them again only multiplied them (310 became 13,844).
# So the router is called again as it stands, up to three more times.
proc route_violations {report} {
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}
for {set round 1} {$round <= $eco_route_rounds} {incr round} {
    set violations [route_violations $build_dir/reports/eco_route.drc.rpt]
    if {$violations == 0} {
        break
    }
    puts "routing: round $round goes on from the wires with $violations violations left"
    detailed_route -output_drc $build_dir/reports/eco_route.drc.rpt -droute_time_limit $route_time_limit \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
check_routing eco_route
set antennas [check_antennas -report_file $build_dir/reports/eco_function.antenna.rpt]
puts "antenna: $antennas violations on the routed wires"
if {$antennas > 0} {
    flow_fail "$antennas antenna violations on the routed wires"
}
save_stage eco_route
