# Steps that every stage repeats

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
file mkdir $build_dir $build_dir/reports

proc flow_fail {message} {
    puts "FLOW-FAIL: $message"
    exit 1
}

proc read_slow_libraries {} {
    foreach library $::slow_libs {
        read_liberty $library
    }
}

proc open_stage {previous} {
    set checkpoint $::build_dir/$previous.odb
    if {![file exists $checkpoint]} {
        flow_fail "no checkpoint $checkpoint"
    }
    read_db $checkpoint
    read_slow_libraries
}

# A constraint that names nothing, or an endpoint that nothing constrains, stops the flow here rather
# than as a quiet gap in the timing reports.
proc read_constraints {} {
    tee -variable messages [list read_sdc $::func_sdc]
    set unmatched [regexp -all -line -inline {^.*(not found|does nothing|matches nothing).*$} $messages]
    if {[llength $unmatched] > 0} {
        flow_fail "constraints name objects that do not exist:\n[join $unmatched \n]"
    }
    check_endpoints
}

# Until the chains are stitched, the scan inputs of the swapped flops are open and so untimed. Those
# alone are let pass, and only while they are open.
proc check_endpoints {} {
    tee -variable report [list check_setup -verbose -unconstrained_endpoints]
    set open_inputs 0
    foreach inst [[block] getInsts] {
        if {[is_scan_register $inst] && [[$inst findITerm SI] getNet] eq "NULL"} {
            incr open_inputs
        }
    }
    set others {}
    set scan_inputs 0
    foreach {line pin} [regexp -all -line -inline {^  (\S+)$} $report] {
        if {[string match */SI $pin]} {
            incr scan_inputs
        } else {
            lappend others $pin
        }
    }
    if {[llength $others] > 0 || $scan_inputs > $open_inputs} {
        flow_fail "[expr {[llength $others] + $scan_inputs}] unconstrained endpoints, first [lrange $others 0 19]"
    }
    if {$scan_inputs > 0} {
        puts "timing: $scan_inputs scan inputs are untimed until the chains are stitched"
    }
}

proc load_wire_models {} {
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[block] getDbUnitsPerMicron])}]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

# Scan twin of a flop master, or nothing: DFFHQNx2_ASAP7_75t_L becomes SDFHx2_ASAP7_75t_L, and the
# falling-edge DFFLQN becomes SDFL.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} {
        return SDF$edge$drive$flavour
    }
    return ""
}

# Clock domains
# The port and edge that clock a register, traced back through buffers, inverters and clock gates, as
# "clk/rise"; empty when the trace meets anything else.
proc clock_domain {inst} {
    set edge [expr {[regexp {^(DFFL|SDFL)} [[$inst getMaster] getName]] ? "fall" : "rise"}]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        return ""
    }
    set net [$clock_pin getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "[$bterm getName]/$edge"
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [[[$driver getInst] getMaster] getName]
        switch -regexp -- $cell {
            {^(BUF|HB)} { set input A }
            {^INV} { set input A; set edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
            {^ICG} { set input CLK }
            default { return "" }
        }
        set net [[[$driver getInst] findITerm $input] getNet]
    }
    return ""
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc is_register {inst} {
    return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_scan_register {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        flow_fail "no port $name"
    }
    return [$bterm getNet]
}

# Supplies
# Every power and ground pin of every instance, macros and taps included, must sit on a supply net.
proc check_supplies {} {
    set open {}
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        flow_fail "[llength $open] supply pins are unconnected, first [lrange $open 0 9]"
    }
    puts "supplies: every power and ground pin is connected"
}

# Macros
# Each macro must be placed and fixed, inside the core, on the manufacturing grid and clear of every other.
proc check_macros {} {
    set core [[block] getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set boxes {}
    foreach inst [[block] getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $corners x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        if {$grid > 0 && ($x0 % $grid != 0 || $y0 % $grid != 0)} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_corners} $boxes {
            lassign $other_corners u0 v0 u1 v1
            if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $corners
    }
    if {[llength $faults] > 0} {
        flow_fail "illegal macro placement:\n[join $faults \n]"
    }
    puts "macros: [expr {[llength $boxes] / 2}] placed, fixed, inside the core and apart"
}

proc report_timing_summary {stage} {
    set report $::build_dir/reports/$stage.timing.rpt
    report_checks -path_delay max -group_path_count $::report_path_count -fields {slew capacitance fanout} \
        -digits 1 > $report
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set hold [worst_slack -min]
    puts [format "timing %s: setup WNS %.1f ps (worst slack %.1f), TNS %.1f ps, hold worst slack %.1f ps (ideal clocks, slow corner)" \
        $stage [expr {min($wns, 0.0)}] $wns $tns $hold]
    report_checks -path_delay max -group_path_count $::report_path_count -format end -digits 1
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
    puts "saved $stage.odb and $stage.def"
}
