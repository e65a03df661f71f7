# Repair of the release 1.1 ECO on its routed database: slew, load and hold on extracted parasitics
# Routing took a few released neighbours in the arbiter band round the wires that it had to leave in place, and
# their slew broke the limit (runs/eco_trials.rst, trials 16 to 23). Each net that breaks a slew or load limit
# gets a buffer right after its driver, which then drives only that buffer, while the buffer drives the long
# wire. Released cells stay as they are and where they are; the released nets farther than eco_repair_reach
# from the patch keep their wires and give way last, so that only the patch and its neighbours are routed again.
source [file join [file dirname [info script]] eco_common.tcl]
source $repo_dir/tools/route_options.tcl
source [file join [file dirname [info script]] eco_near.tcl]
open_eco_stage eco_route
set released [read_released]

set eco_repair_reach 8.5

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc read_extracted {stage} {
    read_constraints
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::build_dir/$stage.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::build_dir/$stage.spef
    }
    set ::clock_tree_built 1
    read_constraints
}

# Pins past a slew or load limit at either corner, and the nets that they sit on
proc limit_nets {report} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets [dict create]
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $text] {
        set parts [split $pin /]
        set inst [[block] findInst [join [lrange $parts 0 end-1] /]]
        if {$inst eq "NULL"} {
            flow_fail "no cell for the pin $pin in $report"
        }
        set net [[$inst findITerm [lindex $parts end]] getNet]
        dict set nets [$net getName] $net
    }
    if {[regexp -all -line {VIOLATED} $text] > 0 && [dict size $nets] == 0} {
        flow_fail "violations in $report that name no pin"
    }
    return [dict values $nets]
}

read_extracted eco_repair_before
report_corner_summary eco_repair "extracted parasitics, before repair"
set nets [limit_nets $build_dir/reports/eco_repair.before.rpt]
puts "repair: [llength $nets] nets break a slew or load limit"

# Each net past a limit gets a buffer right after its driver; returns the nets that changed
proc buffer_limit_nets {nets} {
    set changed {}
    foreach net $nets {
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            flow_fail "[$net getName] has no driver"
        }
        lassign [center [$driver getInst]] x y
        set buffer [insert_buffer -buffer_cell $::buffer_master -net [get_nets [$net getName]] \
            -location [list [microns $x] [microns $y]] -buffer_name eco_slew_buf]
        set inst [[block] findInst [get_full_name $buffer]]
        lappend changed $net [[$inst findITerm Y] getNet]
        puts "repair: [$net getName] of [[$driver getInst] getName] gets [$inst getName]"
    }
    return $changed
}
set changed [buffer_limit_nets $nets]

# Hold kept for the tile
# The block keeps 10 ps of hold at the fast corner for the tile (integration notes). The ECO's wires and clock
# leaves moved released scan links by fractions of a ps, and sign-off's extraction reads up to 0.43 ps less
# than the flow's on them (run 20: 9.97 ps at u_ingress.new_data[78] SI against 10.19 ps here). Each endpoint
# under the margin and eco_hold_allowance at the fast corner gets a buffer in front of its pin if the ECO made
# its hold worse than in release 1.0 (release_hold.tsv); the others keep what release 1.0 signed off.
set eco_hold_allowance 1.0
set hold_target [expr {$hold_margin + $eco_hold_allowance}]
set release_hold [dict create]
set channel [open $build_dir/release_hold.tsv]
foreach line [split [read -nonewline $channel] \n] {
    lassign [split $line \t] pin slack
    dict set release_hold $pin $slack
}
close $channel
set padded 0
set unchanged 0
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_target -group_path_count 1000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    # Endpoints that release 1.0 does not list had 12 ps or more there, so the ECO made them worse
    if {[dict exists $release_hold $name] && $slack >= [dict get $release_hold $name]} {
        puts [format "repair: hold %.2f ps at %s left as it is, release 1.0 %.2f ps" $slack $name [dict get $release_hold $name]]
        incr unchanged
        continue
    }
    set parts [split $name /]
    set inst [[block] findInst [join [lrange $parts 0 end-1] /]]
    if {[llength $parts] < 2 || $inst eq "NULL"} {
        flow_fail "hold below $hold_target ps at $name, which is no cell's pin"
    }
    lassign [center $inst] x y
    set buffer [insert_buffer -buffer_cell $port_hold_buffer -load_pins [get_pins $name] \
        -location [list [microns $x] [microns $y]] -buffer_name hold_eco_]
    set new [[block] findInst [get_full_name $buffer]]
    set net [[$new findITerm A] getNet]
    lappend changed $net [[$new findITerm Y] getNet]
    puts [format "repair: hold %.2f ps at %s gets %s, release 1.0 %s ps" $slack $name [$new getName] \
        [expr {[dict exists $release_hold $name] ? [format %.2f [dict get $release_hold $name]] : "12 or more"}]]
    incr padded
}
puts "repair: $padded endpoints under $hold_target ps of hold at the fast corner that the ECO made worse padded,\
 $unchanged others left as release 1.0 had them"

# Legal places for the new buffers, every released cell held; the split nets lose their wires and are routed
# again, every other net keeping its own, and those far from the patch and the new buffers giving way last
proc place_and_route {changed round} {
    hold_released 1
    detailed_placement
    hold_released 0
    check_released_places "repair round $round"
    foreach net $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    make_squares [patch_places $::released]
    set kept [far_nets $::released $::eco_repair_reach]
    puts "repair: round $round, [llength $kept] released nets farther than $::eco_repair_reach um from the patch keep\
 their wires and give way last"
    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $::build_dir/reports/eco_repair.drc.rpt {*}[kept_wires_options $kept] \
        -droute_time_limit $::route_time_limit -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -verbose 1
    check_routing eco_repair
    set antennas [check_antennas -report_file $::build_dir/reports/eco_repair.antenna.rpt]
    puts "antenna: $antennas violations on the routed wires"
    if {$antennas > 0} {
        flow_fail "$antennas antenna violations on the routed wires"
    }
}

# Rounds: a split net routed again can take another neighbour round the kept wires, so the limits are read
# again after each round, up to eco_repair_rounds. The database is saved before each reading, since extraction
# drops the router's patches, and the next round's router lays them again.
set eco_repair_rounds 3
for {set round 1} {1} {incr round} {
    place_and_route $changed $round
    save_stage eco_repair
    read_extracted eco_repair_after
    report_corner_summary eco_repair "extracted parasitics, after repair round $round"
    set nets [limit_nets $build_dir/reports/eco_repair.after.rpt]
    puts "repair: round $round leaves [llength $nets] nets past a slew or load limit"
    if {[llength $nets] == 0} {
        break
    }
    if {$round == $eco_repair_rounds} {
        flow_fail "[llength $nets] nets break a slew or load limit after $round rounds, listed in eco_repair.after.rpt"
    }
    set changed [buffer_limit_nets $nets]
}
set hold_after [worst_slack -min -corner fast]
if {$hold_after < $hold_margin} {
    flow_fail [format "hold %.2f ps at the fast corner after repair, under the %s ps kept for the tile" $hold_after $hold_margin]
}
