# Timing of the routed block for the view check, one corner a session (CHECK_CORNER), printed for check_views.py
# CHECK_KIND=slack: worst slack and each port's slack under CHECK_SDC
# CHECK_KIND=arcs: each port's slacks and arrivals under CHECK_SDC, whose port delays are all zero
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 1

set corner $::env(CHECK_CORNER)
set kind $::env(CHECK_KIND)
if {$corner ni {slow fast} || $kind ni {slack arcs}} {
    puts "CHECK-FAIL: CHECK_CORNER must be slow or fast and CHECK_KIND slack or arcs"
    exit 1
}
foreach library [set ::${corner}_libs] {
    read_liberty $library
}
read_db $build_dir/final.odb
read_spef $::env(CHECK_SPEF)

# A source constraint file counts its port budgets from the mean clock arrival, so it needs the built tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

proc ps {value} {
    if {![string is double -strict $value]} {
        return none
    }
    return [format %.3f $value]
}

set output [open $::env(CHECK_OUT) w]
puts $output "corner $corner"
puts $output "sdc [file normalize $::env(CHECK_SDC)]"
puts $output "worst setup [ps [worst_slack -max]] hold [ps [worst_slack -min]]"
set properties [expr {$kind eq "slack" ? {slack_max slack_min} : {slack_max_rise slack_max_fall slack_min_rise slack_min_fall
    arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}}]
foreach direction {input output} {
    set ports [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
    foreach name [lsort [lmap port $ports { get_full_name $port }]] {
        set port [get_ports $name]
        puts $output "$direction $name [join [lmap property $properties { ps [get_property $port $property] }]]"
    }
}
puts $output "end"
close $output
