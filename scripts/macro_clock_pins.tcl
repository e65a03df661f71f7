# Macro clock pins of a routed layout at one corner (MACRO_CORNER), on its extracted parasitics: each pin's driver,
# load, edge and arrival, and the worst hold slack into the macros' data, address and enable pins. Runs in the router
# on FLOW_BUILD's final database and MACRO_SPEF. Exits 1 on a pin over its limit and 2 when it can't measure.
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join $flow_dir clock_tree.tcl]

proc cannot {message} {
    puts "macro pins: cannot measure: $message"
    exit 2
}

if {![info exists ::env(MACRO_SPEF)] || ![file readable $::env(MACRO_SPEF)]} {
    cannot "MACRO_SPEF names no readable file"
}
set corner [expr {[info exists ::env(MACRO_CORNER)] ? $::env(MACRO_CORNER) : "slow"}]
if {$corner ni {slow fast}} {
    cannot "MACRO_CORNER must be slow or fast, not $corner"
}
set hold_limit_ps [expr {[info exists ::env(MACRO_HOLD_LIMIT_PS)] ? $::env(MACRO_HOLD_LIMIT_PS) : 10.0}]

# One corner a session, so that no figure mixes the corners
if {[catch {
    foreach library [set ${corner}_libs] {
        read_liberty $library
    }
    read_db $build_dir/final.odb
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef $::env(MACRO_SPEF)
    set ::clock_tree_built 1
    read_constraints
} message]} {
    cannot $message
}

# The macros' edge limit, from their Liberty in ns
proc edge_limit_ps {master} {
    foreach library $::slow_libs {
        if {[file tail $library] eq "$master.lib"} {
            set channel [open $library]
            set text [read $channel]
            close $channel
            if {[regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> limit]} {
                return [expr {1000.0 * $limit}]
            }
        }
    }
    cannot "no edge limit for $master"
}

# Clock pins
set macros [concat [macros_of $bank_master] [macros_of $queue_master]]
set failed 0
set rows 0
puts [format "%-40s %-22s %8s %9s %9s %9s" pin driver "load fF" "edge ps" "limit ps" "arrival ps"]
foreach macro $macros {
    set limit [edge_limit_ps [[$macro getMaster] getName]]
    foreach pin {clk wclk rclk} {
        set iterm [$macro findITerm $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set name [iterm_name $iterm]
        set shown [string map {\\ {}} $name]
        set timing_pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        set net [$iterm getNet]
        if {$timing_pin eq "" || $net eq "NULL"} {
            cannot "no clock net at $shown"
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            cannot "nothing drives $shown"
        }
        set slew [get_property $timing_pin slew_max_rise]
        set arrival [get_property $timing_pin arrival_max_rise]
        if {![string is double -strict $slew] || ![string is double -strict $arrival]} {
            cannot "no clock edge at $shown"
        }
        tee -variable text -quiet [list report_net -digits 2 [get_full_name [get_nets -of_objects $timing_pin]]]
        if {![regexp {Total capacitance: *([0-9.]+)} $text -> load]} {
            cannot "no load on the net of $shown"
        }
        puts [format "%-40s %-22s %8.1f %9.1f %9.1f %9.1f" $shown [[$driver getMaster] getName] $load $slew $limit $arrival]
        if {$slew > $limit} {
            puts "FAIL macro_clock_edge: $shown [format %.1f $slew] ps at the $corner corner, over its [format %.0f $limit] ps"
            set failed 1
        }
        incr rows
    }
}
if {$rows != [llength [macros_of $bank_master]] + 2 * [llength [macros_of $queue_master]]} {
    cannot "found $rows macro clock pins"
}

# Hold into the macros
set worst Inf
set worst_pin ""
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"
                || [$mterm getName] in {clk wclk rclk}} {
            continue
        }
        set timing_pin [get_pins -quiet [string map {[ \\[ ] \\]} [iterm_name $iterm]]]
        set slack [get_property $timing_pin slack_min]
        if {![string is double -strict $slack]} {
            continue
        }
        if {$slack < $worst} {
            set worst $slack
            set worst_pin [string map {\\ {}} [iterm_name $iterm]]
        }
    }
}
if {$worst == Inf} {
    cannot "no timed data pin on the macros"
}
puts [format "macro pins: worst hold slack into a macro at the %s corner %.1f ps at %s (kept for the tile: %.1f ps)" \
    $corner $worst $worst_pin $hold_limit_ps]
if {$worst < $hold_limit_ps} {
    puts "FAIL macro_hold: [format %.1f $worst] ps at $worst_pin, under $hold_limit_ps ps"
    set failed 1
}
if {!$failed} {
    puts "PASS macro pins: $rows clock pins within their edge limit, hold into the macros [format %.1f $worst] ps at the $corner corner"
}
exit $failed
