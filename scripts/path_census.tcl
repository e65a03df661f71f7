# Census of the long paths of a placed layout: every endpoint's worst setup path in the functional mode at the
# slow corner, with ideal clocks and placement parasitics, as the flow's own placement report times it.
# Runs in the router: CENSUS_STAGE names the checkpoint in FLOW_BUILD, FLOW_SDC the constraints, CENSUS_OUT the
# file of paths, one line each: slack, the end's clock, start pin, end pin, cell stages, then the masters along the path.
# With CENSUS_WORST naming a list of endpoints instead, it reports the worst path to each in full.
source [file join [file dirname [info script]] .. flow common.tcl]
foreach name [expr {[info exists ::env(CENSUS_WORST)] ? {CENSUS_STAGE} : {CENSUS_STAGE CENSUS_OUT}}] {
    if {![info exists ::env($name)]} {
        flow_fail "census: $name is not set"
    }
}
open_stage $::env(CENSUS_STAGE)
load_wire_models
# A routed stage is timed on its extracted parasitics and propagated clocks, a placed one on estimates
if {[info exists ::env(CENSUS_SPEF)]} {
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef $::env(CENSUS_SPEF)
    set ::clock_tree_built 1
    read_constraints
} else {
    read_constraints
    estimate_parasitics -placement
}

# The worst path of each class in full, for the endpoints that the class report names
if {[info exists ::env(CENSUS_WORST)]} {
    set channel [open $::env(CENSUS_WORST)]
    set listed [split [string trim [read $channel]] \n]
    close $channel
    set report $::env(CENSUS_WORST).rpt
    file delete $report
    # Each line names the class's worst path by its end and its start, so that the report shows that path and
    # not the worst of the end's clock group: a crossing bounded by set_max_delay has a group of its own.
    proc census_pin {name} {
        set found [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $found] == 0} {
            set found [get_ports -quiet $name]
        }
        if {[llength $found] == 0} {
            flow_fail "census: no pin $name"
        }
        return $found
    }
    foreach line $listed {
        lassign [split $line \t] class pin clock start
        if {$start eq ""} {
            flow_fail "census: no start in the line '$line'"
        }
        set channel [open $report a]
        puts $channel "# class $class"
        close $channel
        report_checks -path_delay max -through [census_pin $start] -to [census_pin $pin] \
            -fields {slew capacitance fanout} -digits 1 -format full >> $report
    }
    puts "census: the worst path of [llength $listed] classes written to $::env(CENSUS_WORST).rpt"
    exit 0
}

set channel [open $::env(CENSUS_OUT) w]
puts $channel "# census of $::env(CENSUS_STAGE) against [file tail $func_sdc]: slack_ps end_clock start end stages masters"
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set masters {}
    set stages 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            lappend masters [get_property [get_cells -of_objects $pin] ref_name]
            incr stages
        }
    }
    set clock [get_property $path endpoint_clock]
    set group [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
    puts $channel [join [list [format %.1f [get_property $path slack]] $group \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        $stages [join $masters ,]] \t]
    incr count
}

# The admission loop on its own: from the admission's registers to its free-cell count
set loop_starts {}
set loop_ends {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![is_register $inst]} {
        continue
    }
    if {[string match {u_admission.*} $name]} {
        lappend loop_starts [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[string match {u_admission.free_count*} $name]} {
        lappend loop_ends [get_pins -quiet [string map {[ \\[ ] \\]} $name]/D]
    }
}
if {[llength $loop_ends] == 0} {
    flow_fail "census: no register of u_admission.free_count"
}
set loop [find_timing_paths -path_delay max -from $loop_starts -to $loop_ends -group_path_count 1]
if {[llength $loop] != 1} {
    flow_fail "census: no path of the admission loop"
}
set path [lindex $loop 0]
puts $channel [join [list "# admission_loop" [format %.1f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
close $channel
puts "census: $count endpoints written to $::env(CENSUS_OUT)"
if {$count == 0} {
    flow_fail "census: no timed endpoint"
}
