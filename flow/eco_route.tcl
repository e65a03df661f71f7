# Routing of the release 1.1 ECO: the patch's nets and their neighbours, around the released wiring
# The wires come off three kinds of net: those whose pins the patch changed (listed by eco_function), those that
# reach a new cell, and the released nets whose pins lie within eco_route_reach of a new or a removed cell, so
# that the router has room beside the new cells. Every other net keeps the wires of release 1.0, and the router
# is told that those give way last, so that it routes around them. Routing the changed nets alone left 115 to 335
# violations over banks 2 to 5, and without the order the router moved released wires up to 25 um from the
# patch to make way (runs/eco_trials.rst).
source [file join [file dirname [info script]] eco_common.tcl]
source $repo_dir/tools/route_options.tcl
source [file join [file dirname [info script]] eco_near.tcl]
open_eco_stage eco_shift
set released [read_released]
# The router weighs slack and the slew and load limits, as release 1.0's routing did
read_constraints_with_tree -global_routing

# Released nets within this many um of a cell of the patch lose their wires too
set eco_route_reach 3.0

set patch_places [patch_places $released]
make_squares $patch_places

set touched [dict create]
set channel [open $build_dir/touched_nets.txt]
foreach name [split [read -nonewline $channel] \n] {
    dict set touched $name 1
}
close $channel

set changed 0
set neighbours 0
set unrouted 0
set kept {}
foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unrouted
        continue
    }
    set patch [dict exists $touched [$net getName]]
    foreach iterm [$net getITerms] {
        if {![dict exists $released [[$iterm getInst] getName]]} {
            set patch 1
        }
    }
    set box [pins_box $net]
    if {$patch || [llength $box] == 0} {
        incr changed
    } elseif {[near_patch $eco_route_reach {*}$box]} {
        incr neighbours
    } else {
        lappend kept [$net getName]
        continue
    }
    odb::dbWire_destroy $wire
}
puts "routing: $unrouted nets have no wires yet (new, or with pins that the patch changed); wires come off\
 $changed more of the patch and $neighbours neighbours within $eco_route_reach um; [llength $kept] released nets keep theirs"

lassign [split $signal_layers -] bottom_layer top_layer
set route_options [concat [kept_wires_options $kept] [list -droute_time_limit $route_time_limit \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]]
detailed_route -output_drc $build_dir/reports/eco_route.drc.rpt {*}$route_options

# The router stops when its count no longer falls, and a further call goes on from the wires it left
proc route_violations {report} {
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}
for {set call 2} {$call <= 4 && [route_violations $build_dir/reports/eco_route.drc.rpt] > 0} {incr call} {
    puts "routing: call $call goes on from [route_violations $build_dir/reports/eco_route.drc.rpt] violations"
    detailed_route -output_drc $build_dir/reports/eco_route.drc.rpt {*}$route_options
}

check_routing eco_route

set antennas [check_antennas -report_file $build_dir/reports/eco_route.antenna.rpt]
puts "antenna: $antennas violations on the routed wires"
if {$antennas > 0} {
    flow_fail "$antennas antenna violations on the routed wires"
}
save_stage eco_route
