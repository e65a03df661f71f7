# Hold at the fast corner on release 1.0's routed database, at the endpoints that the ECO's repair stage padded
# Reads the padded pins and their slack before the pads from the repair stage's log (HOLD_PADS_LOG) and prints,
# for each, the slack that release 1.0's layout has there, with the same constraints and extraction.
source [file join [file dirname [info script]] .. flow eco_common.tcl]
read_corner_libraries
read_db $build_dir/final.odb
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_constraints
set channel [open $::env(HOLD_PADS_LOG)]
set pads [regexp -all -inline -line {^repair: hold (\S+) ps at (\S+) gets} [read $channel]]
close $channel
if {[llength $pads] == 0} {
    flow_fail "no hold pads in $::env(HOLD_PADS_LOG)"
}
set worse 0
foreach {line eco pin} $pads {
    set paths [find_timing_paths -path_delay min -corner fast -to [get_pins $pin]]
    if {[llength $paths] == 0} {
        flow_fail "release 1.0 times no hold path to $pin"
    }
    set release [get_property [lindex $paths 0] slack]
    if {$eco < $release} {
        incr worse
    }
    puts [format "hold pad: %s release 1.0 %.2f ps, ECO before the pad %.2f ps, change %+.2f ps" \
        $pin $release $eco [expr {$eco - $release}]]
}
puts "hold pads: [expr {[llength $pads] / 3}] padded endpoints, $worse of them with less hold than in release 1.0"
