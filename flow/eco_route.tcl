# Routing of the release 1.1 ECO
# The new cells stand between the banks, where every branch's read requests already cross, and routing only the
# new and touched nets with every released wire in place did not close: the router stopped with 115 to 335
# violations over banks 2 to 5 after 15 to 19 minutes, and neither rounds on the violating nets nor on every net
# near them closed it (runs/eco_trials.rst). So every signal wire comes off and the router routes the block again
# from the global routes of the ECO stages, with every cell where it stands. It closed in about five minutes, and
# it reproduced the wiring of about half of the released nets unchanged.
source [file join [file dirname [info script]] eco_common.tcl]
open_eco_stage eco_shift

set cleared 0
foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "routing: the wires of $cleared nets come off, to be routed again"

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/reports/eco_route.drc.rpt -droute_time_limit $route_time_limit \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# The router stops when its count no longer falls, and a further call goes on from the wires it left. At eight
# threads the first call left 74 violations where seven threads had closed, and calls that go on clear such a rest.
proc route_violations {report} {
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}
for {set call 2} {$call <= 4 && [route_violations $build_dir/reports/eco_route.drc.rpt] > 0} {incr call} {
    puts "routing: call $call goes on from [route_violations $build_dir/reports/eco_route.drc.rpt] violations"
    detailed_route -output_drc $build_dir/reports/eco_route.drc.rpt -droute_time_limit $route_time_limit \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
check_routing eco_route

set antennas [check_antennas -report_file $build_dir/reports/eco_route.antenna.rpt]
puts "antenna: $antennas violations on the routed wires"
if {$antennas > 0} {
    flow_fail "$antennas antenna violations on the routed wires"
}
save_stage eco_route
