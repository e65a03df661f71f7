# Hold at the fast corner on release 1.0's routed database, for the ECO's repair stage
# Lists every endpoint with less than eco_release_hold_reach ps of hold at the fast corner in release 1.0's
# layout, with its slack, so that the repair pads only endpoints whose hold the ECO made worse.
source [file join [file dirname [info script]] eco_common.tcl]
set eco_release_hold_reach 12.0
read_corner_libraries
read_db $::env(ECO_START)
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}
set ::clock_tree_built 1
read_constraints
set channel [open $build_dir/release_hold.tsv w]
set count 0
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $eco_release_hold_reach \
                  -group_path_count 100000 -endpoint_path_count 1] {
    puts $channel [format "%s\t%.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    incr count
}
close $channel
if {$count == 0} {
    flow_fail "release 1.0 has no endpoint under $eco_release_hold_reach ps of hold at the fast corner"
}
puts "repair: release 1.0 has $count endpoints under $eco_release_hold_reach ps of hold at the fast corner"
