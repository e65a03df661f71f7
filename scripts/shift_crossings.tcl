# Listing of the shift mode's crossing exception on a routed layout, from the timer.
# Runs in the router on the final checkpoint of FLOW_BUILD and its extracted parasitics (final.spef), at both corners.
#   CROSS_BASE_SDC  the shift mode without the exception (release 1.2's)
#   CROSS_SDC       the shift mode with it (the grade's)
#   CROSS_OUT       the listing: one line per pin, then the verdict
# Under the base constraints, every endpoint of a hold or removal path from one clock into the other is a crossing
# endpoint. Under the grade's, the pins that its hold exceptions name are read back from the timer's own copy of the
# constraints (write_sdc). The check fails unless the named pins are exactly the crossing endpoints, none of them is
# a chain link (a scan input, or a scan_out port), no hold path between the clocks is left, and every chain link
# keeps its hold check.
source [file join [file dirname [info script]] .. flow common.tcl]
foreach name {CROSS_BASE_SDC CROSS_SDC CROSS_OUT} {
    if {![info exists ::env($name)]} {
        flow_fail "shift-crossings: $name is not set"
    }
}
open_stage final both
load_wire_models

proc read_routed {sdc} {
    set ::clock_tree_built 0
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    if {![info exists ::spef_read]} {
        foreach corner {slow fast} {
            read_spef -corner $corner $::build_dir/final.spef
        }
        set ::spef_read 1
    }
    set ::clock_tree_built 1
    read_constraints $sdc
}

# {pin worst-slack} of the endpoints of hold and removal paths from clock FROM into clock TO, both corners
proc crossing_ends {from to} {
    set ends [dict create]
    foreach corner {fast slow} {
        foreach path [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
                          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -corner $corner] {
            set pin [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
                dict set ends $pin $slack
            }
        }
    }
    return $ends
}

# Chain links: every register's scan input, and the scan_out ports
proc chain_links {} {
    set links [dict create]
    foreach pin [get_pins -hierarchical */SI] {
        dict set links [get_full_name $pin] 1
    }
    foreach port [get_ports scan_out*] {
        dict set links [get_full_name $port] 1
    }
    return $links
}

# Number of chain links that end a hold path at the fast corner
proc held_links {links} {
    set count 0
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -corner fast] {
        if {[dict exists $links [get_full_name [get_property $path endpoint]]]} {
            incr count
        }
    }
    return $count
}

set faults {}
set directions {{hclk clk} {clk hclk}}

read_routed $::env(CROSS_BASE_SDC)
set links [chain_links]
foreach direction $directions {
    dict set base $direction [crossing_ends {*}$direction]
}
set base_links [held_links $links]

read_routed $::env(CROSS_SDC)
foreach direction $directions {
    dict set left $direction [crossing_ends {*}$direction]
}
set grade_links [held_links $links]

# The timer's own copy of the constraints, with every exception's pins written out
set written $::env(CROSS_OUT).sdc
write_sdc -no_timestamp $written
set channel [open $written]
set text [read $channel]
close $channel
foreach direction $directions {
    dict set named $direction [dict create]
}
set exceptions 0
foreach line [split [string map {"\\\n" " "} $text] \n] {
    if {![string match "set_false_path*-hold*" $line]} {
        continue
    }
    if {![regexp {\-from \[get_clocks \{?([a-z]+)\}?\]} $line -> from]} {
        lappend faults "a hold exception that starts at no single clock: $line"
        continue
    }
    set to [expr {$from eq "hclk" ? "clk" : "hclk"}]
    if {![dict exists $named [list $from $to]]} {
        lappend faults "a hold exception from $from, which is neither clock of the crossings: $line"
        continue
    }
    set target [string range $line [string first "-to" $line] end]
    set pins {}
    foreach {whole braced bare} [regexp -all -inline {get_pins (?:\{([^{}]+)\}|([^\s\[\]{}]+))} $target] {
        lappend pins [expr {$braced ne "" ? $braced : $bare}]
    }
    if {[llength $pins] == 0} {
        lappend faults "a hold exception from $from that names no pin: $line"
        continue
    }
    incr exceptions
    foreach pin $pins {
        dict set named [list $from $to] $pin 1
    }
}
if {$exceptions == 0} {
    lappend faults "the constraints hold no hold exception between the clocks"
}

set out [open $::env(CROSS_OUT) w]
puts $out "# Shift-mode crossing exception on $::build_dir (final, extracted, fast and slow corners)"
puts $out "# direction pin worst-hold-slack-without-the-exception(ps) named chain-link"
foreach direction $directions {
    lassign $direction from to
    set ends [dict get $base $direction]
    set names [dict get $named $direction]
    foreach pin [lsort [dict keys $ends]] {
        set is_named [dict exists $names $pin]
        set is_link [dict exists $links $pin]
        puts $out [format "%s->%s %s %.4f %s %s" $from $to $pin [dict get $ends $pin] \
            [expr {$is_named ? "named" : "NOT-NAMED"}] [expr {$is_link ? "CHAIN-LINK" : "-"}]]
        if {!$is_named} {
            lappend faults "$from->$to endpoint $pin is not named by the exception"
        }
        if {$is_link} {
            lappend faults "$from->$to endpoint $pin is a chain link"
        }
    }
    foreach pin [lsort [dict keys $names]] {
        if {![dict exists $ends $pin]} {
            puts $out [format "%s->%s %s - named-but-no-crossing %s" $from $to $pin \
                [expr {[dict exists $links $pin] ? "CHAIN-LINK" : "-"}]]
            if {[dict exists $links $pin]} {
                lappend faults "the exception names $pin, a chain link"
            } else {
                lappend faults "the exception names $pin, which ends no path from $from into $to"
            }
        }
    }
    set remaining [dict size [dict get $left $direction]]
    puts $out "$from->$to: [dict size $ends] crossing endpoints, [dict size $names] pins named, $remaining hold paths left"
    if {$remaining > 0} {
        lappend faults "$remaining endpoints still have a hold path from $from into $to"
    }
}
puts $out "chain links: [dict size $links], of which $base_links end a hold path without the exception and $grade_links with it"
if {$grade_links != $base_links} {
    lappend faults "the exception takes the hold check off [expr {$base_links - $grade_links}] chain links"
}
if {$base_links == 0} {
    lappend faults "no chain link ends a hold path"
}
foreach fault $faults {
    puts $out "FAULT $fault"
}
puts $out [expr {[llength $faults] ? "shift-crossings: FAIL ([llength $faults] faults)" : "shift-crossings: PASS"}]
close $out
foreach fault [lrange $faults 0 19] {
    puts "shift-crossings: $fault"
}
if {[llength $faults]} {
    flow_fail "shift-crossings: [llength $faults] faults, listed in $::env(CROSS_OUT)"
}
puts "shift-crossings: the exception names exactly the [expr {[dict size [dict get $base {hclk clk}]] + [dict size [dict get $base {clk hclk}]]}] crossing endpoints and no chain link"
