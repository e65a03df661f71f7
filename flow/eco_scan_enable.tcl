# Release 1.2: the scan_en tree back within its fanout, as an ECO on the release 1.1 routed database
# Setup repair behind the clock tree took out most of the stitched tree's buffers and merged their loads, so that
# nets of the tree drive up to 97 SE pins against the 24 of the stitched tree (runs/release-1.2.rst). Every SE pin
# takes scan_en in one polarity, so loads above the fanout first move to the nearest leaf of the tree with room.
# Loads that no leaf within eco_leaf_reach can take go to new buffers of the stitched tree's type, placed among
# them. Released cells stay where they are and as they are, and only the nets whose pins change lose their wires.
source [file join [file dirname [info script]] eco_common.tcl]
source $repo_dir/tools/route_options.tcl
source [file join [file dirname [info script]] scan_enable_tree.tcl]

if {![info exists ::env(ECO_START)] || ![file exists $::env(ECO_START)]} {
    flow_fail "ECO_START names no database"
}
read_corner_libraries
read_db $::env(ECO_START)
load_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Released cells
set released [dict create]
foreach inst [[block] getInsts] {
    if {[matches_any [[$inst getMaster] getName] $fill_masters]} {
        continue
    }
    dict set released [$inst getName] [list [[$inst getMaster] getName] [center $inst] [$inst getPlacementStatus]]
}
write_released $released

set over [scan_enable_summary "release 1.1"]
if {[llength $over] == 0} {
    flow_fail "no net of the scan_en tree drives more than $scan_enable_fanout pins; nothing to change"
}

# Tree state: pins driven and polarity of every net, by name
set tree [dict create]
foreach entry [scan_enable_nets] {
    lassign $entry net polarity
    dict set tree [$net getName] [list $polarity [llength [input_pins $net]]]
}
proc pin_count {name} {
    return [lindex [dict get $::tree $name] 1]
}
proc add_pins {name count} {
    dict set ::tree $name [list [lindex [dict get $::tree $name] 0] [expr {[pin_count $name] + $count}]]
}

set changes [open $build_dir/reports/eco_scan_enable.changes w]
set changed_nets [dict create]
proc move_pin {iterm to_net} {
    set from_net [$iterm getNet]
    puts $::changes "pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$from_net getName] [$to_net getName]"
    $iterm disconnect
    $iterm connect $to_net
    dict set ::changed_nets [$from_net getName] 1
    dict set ::changed_nets [$to_net getName] 1
}

proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Wiring alone
# Every SE pin of an overloaded net is paired with each leaf of its polarity that has room, at the distance from
# the pin's cell to the nearest cell on that leaf. The nearest pairs go first while both sides allow. A leaf has
# room only under a driver as strong as the stitched tree's buffer, for which the fanout was set: the first trial
# also filled leaves behind the x1 inverters of repair, and 197 SE pins then broke the slew limit.
set eco_leaf_reach 10.0
set reach [dbu $eco_leaf_reach]
proc drive_size {master} {
    if {![regexp {x(\d+)} $master -> size]} {
        return 0
    }
    return $size
}
set tree_drive [drive_size $buffer_master]
set overloaded [lmap entry $over { lindex $entry 0 }]
set leaves {}
dict for {name entry} $tree {
    set net [[block] findNet $name]
    set driver [net_driver_inst $net]
    if {$driver eq "" || [drive_size [[$driver getMaster] getName]] < $tree_drive} {
        continue
    }
    if {[lindex $entry 1] < $scan_enable_fanout && [llength [leaf_pins $net]] > 0} {
        lappend leaves [list $name [lindex $entry 0] [lmap iterm [$net getITerms] { center [$iterm getInst] }]]
    }
}
set pairs {}
foreach name $overloaded {
    set polarity [lindex [dict get $tree $name] 0]
    foreach iterm [leaf_pins [[block] findNet $name]] {
        set place [center [$iterm getInst]]
        foreach leaf $leaves {
            lassign $leaf leaf_name leaf_polarity places
            if {$leaf_polarity != $polarity} {
                continue
            }
            set nearest [tcl::mathfunc::min {*}[lmap other $places { distance $place $other }]]
            if {$nearest <= $reach} {
                lappend pairs [list $nearest $iterm $name $leaf_name]
            }
        }
    }
}
set moved_to_leaves 0
set taken [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair length iterm from_name to_name
    if {[dict exists $taken $iterm] || [pin_count $from_name] <= $scan_enable_fanout
        || [pin_count $to_name] >= $scan_enable_fanout} {
        continue
    }
    move_pin $iterm [[block] findNet $to_name]
    dict set taken $iterm 1
    add_pins $from_name -1
    add_pins $to_name 1
    incr moved_to_leaves
}
puts "scan: $moved_to_leaves SE pins moved to leaves of the tree within $eco_leaf_reach um that had room"

# New buffers
# A net still over the fanout keeps the SE pins nearest its driver and hands the rest, in groups split by place,
# to the fewest buffers that leave every net within the fanout.
proc split_groups {pins groups} {
    if {$groups == 1} {
        return [list $pins]
    }
    set xs [lmap pin $pins { lindex $pin 1 }]
    set ys [lmap pin $pins { lindex $pin 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set pins [lsort -integer -index $index $pins]
    set first [expr {($groups + 1) / 2}]
    set count [expr {round(double([llength $pins]) * $first / $groups)}]
    return [concat [split_groups [lrange $pins 0 [expr {$count - 1}]] $first] \
                [split_groups [lrange $pins $count end] [expr {$groups - $first}]]]
}

set buffer_count 0
set buffer [[ord::get_db] findMaster $buffer_master]
foreach name $overloaded {
    set count [pin_count $name]
    if {$count <= $scan_enable_fanout} {
        continue
    }
    set net [[block] findNet $name]
    set pins [leaf_pins $net]
    set others [expr {$count - [llength $pins]}]
    set groups [expr {($count - $scan_enable_fanout + $scan_enable_fanout - 2) / ($scan_enable_fanout - 1)}]
    set keep [expr {$scan_enable_fanout - $others - $groups}]
    if {$keep < 0} {
        flow_fail "$name drives $others cells of the tree besides its SE pins, too many to split"
    }
    set driver [net_driver_inst $net]
    if {$driver eq ""} {
        flow_fail "$name has no driving cell"
    }
    set origin [center $driver]
    set by_distance [lsort -integer -index 0 [lmap iterm $pins { list [distance $origin [center [$iterm getInst]]] $iterm }]]
    set handed [lmap entry [lrange $by_distance $keep end] {
        set iterm [lindex $entry 1]
        list $iterm {*}[center [$iterm getInst]]
    }]
    foreach group [split_groups $handed $groups] {
        set inst_name scan_en_split_$buffer_count
        set inst [odb::dbInst_create [block] $buffer $inst_name]
        set output [odb::dbNet_create [block] ${inst_name}_out]
        set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]]] / [llength $group])}]
        set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap pin $group { lindex $pin 2 }]]] / [llength $group])}]
        $inst setLocation [expr {$x - [$buffer getWidth] / 2}] [expr {$y - [$buffer getHeight] / 2}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $output
        puts $changes "added $inst_name $buffer_master"
        dict set changed_nets $name 1
        dict set changed_nets [$output getName] 1
        dict set tree [$output getName] [list [lindex [dict get $tree $name] 0] 0]
        foreach pin $group {
            move_pin [lindex $pin 0] $output
        }
        add_pins $name [expr {1 - [llength $group]}]
        add_pins [$output getName] [llength $group]
        incr buffer_count
    }
}
puts "scan: $buffer_count buffers ($buffer_master) added for the SE pins that no leaf within reach could take"

# Legal places for the new buffers, every released cell locked
remove_fillers
hold_released 1
detailed_placement
hold_released 0
check_released_places "legalization"
filler_placement $fill_masters
global_connect
if {[catch {check_placement -verbose -report_file_name $build_dir/reports/eco_scan_enable.placement.rpt} message]} {
    flow_fail "illegal placement: $message"
}
check_supplies

# Routing of the changed nets alone
# Their wires come off, and every other net keeps its own and gives way last.
set kept {}
foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[dict exists $changed_nets [$net getName]]} {
        puts $changes "net [$net getName]"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    } elseif {[$net getWire] ne "NULL"} {
        lappend kept [$net getName]
    }
}
close $changes
puts "routing: wires come off [dict size $changed_nets] nets of the tree; [llength $kept] nets keep theirs"

proc route_violations {report} {
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}
lassign [split $signal_layers -] bottom_layer top_layer
set route_options [concat [kept_wires_options $kept] [list -droute_time_limit $route_time_limit \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1]]
detailed_route -output_drc $build_dir/reports/eco_scan_enable.drc.rpt {*}$route_options
for {set call 2} {$call <= 4 && [route_violations $build_dir/reports/eco_scan_enable.drc.rpt] > 0} {incr call} {
    puts "routing: call $call goes on from [route_violations $build_dir/reports/eco_scan_enable.drc.rpt] violations"
    detailed_route -output_drc $build_dir/reports/eco_scan_enable.drc.rpt {*}$route_options
}
check_routing eco_scan_enable
set antennas [check_antennas -report_file $build_dir/reports/eco_scan_enable.antenna.rpt]
puts "antenna: $antennas violations on the routed wires"
if {$antennas > 0} {
    flow_fail "$antennas antenna violations on the routed wires"
}

# The tree again
set over [scan_enable_summary "release 1.2"]
if {[llength $over] > 0} {
    flow_fail "[llength $over] nets of the scan_en tree still drive more than $scan_enable_fanout pins, first [lrange $over 0 4]"
}

# Database, DEF and netlist, written before extraction, which drops the router's patches
save_stage final
set fill_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[matches_any [$master getName] $fill_masters]} {
            lappend fill_cells [$master getName]
        }
    }
}
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $build_dir/final.v

# Extraction and timing in the functional mode
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_constraints
report_corner_summary final "functional mode, extracted parasitics"
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/final.electrical.rpt
set electrical [open $build_dir/reports/final.electrical.rpt]
set violations [regexp -all -line {VIOLATED} [read $electrical]]
close $electrical
puts "electrical: $violations slew and load violations at either corner, listed in final.electrical.rpt"
if {$violations > 0} {
    flow_fail "$violations slew and load violations after the ECO"
}
set hold [worst_slack -min -corner fast]
if {$hold < $hold_margin} {
    flow_fail [format "hold %.2f ps at the fast corner in the functional mode, under the %s ps kept for the tile" $hold $hold_margin]
}
