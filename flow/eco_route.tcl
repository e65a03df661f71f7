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
# Each round takes the wires off the nets that the router's report names and routes them again, with the rest
# in place, up to three rounds. The first trial's single pass left 115 violations of via spacing and shorts on
# M4 to M7 over the arbiters, where every branch's read requests meet the new logic.
proc violating_nets {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set names [dict create]
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        dict set names $name 1
    }
    return [dict keys $names]
}
for {set round 1} {$round <= $eco_route_rounds} {incr round} {
    set nets [violating_nets $build_dir/reports/eco_route.drc.rpt]
    if {[llength $nets] == 0} {
        break
    }
    set cleared 0
    foreach name $nets {
        set net [[block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "routing: round $round routes $cleared nets again that the router's report names"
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
