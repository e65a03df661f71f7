# Steps that every stage repeats

source [file join [file dirname [info script]] settings.tcl]
# A speed grade's own settings, read over the release's
if {[info exists ::env(FLOW_GRADE_SETTINGS)]} {
    source $::env(FLOW_GRADE_SETTINGS)
}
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

# Both corners, for the stages from the clock tree on: slow for setup and hold, fast for hold
proc read_corner_libraries {} {
    define_corners slow fast
    foreach library $::slow_libs {
        read_liberty -corner slow $library
    }
    foreach library $::fast_libs {
        read_liberty -corner fast $library
    }
}

proc open_stage {previous {corners slow}} {
    set checkpoint $::build_dir/$previous.odb
    if {![file exists $checkpoint]} {
        flow_fail "no checkpoint $checkpoint"
    }
    if {$corners eq "both"} {
        read_corner_libraries
    }
    read_db $checkpoint
    if {$corners ne "both"} {
        read_slow_libraries
    }
}

# Constraints behind a built tree: the port budgets count from the registers' mean clock arrival, which needs
# propagated clocks and parasitics before the constraints are read again.
proc read_constraints_with_tree {parasitics {sdc ""}} {
    read_constraints $sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics $parasitics
    set ::clock_tree_built 1
    read_constraints $sdc
    estimate_parasitics $parasitics
}

# A constraint that names nothing, or an endpoint that nothing constrains, stops the flow here rather
# than as a quiet gap in the timing reports.
proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::func_sdc
    }
    tee -variable messages [list read_sdc $sdc]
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
    set unread 0
    foreach {line pin} [regexp -all -line -inline {^  (\S+)$} $report] {
        if {[string match */SI $pin]} {
            incr scan_inputs
        } elseif {[unread_input $pin]} {
            incr unread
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
    if {$unread > 0} {
        puts "timing: $unread input ports drive nothing and so start no path"
    }
}

# An input port whose net has no load, which the timer lists as unconstrained once clocks are propagated
proc unread_input {name} {
    set bterm [[block] findBTerm [string map {\\ {}} $name]]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        return 0
    }
    set net [$bterm getNet]
    return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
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

# Input pins on a net
proc load_pins {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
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

proc report_timing_summary {stage {clocks "ideal clocks"}} {
    set report $::build_dir/reports/$stage.timing.rpt
    report_checks -path_delay max -group_path_count $::report_path_count -fields {slew capacitance fanout} \
        -digits 1 > $report
    report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set hold [worst_slack -min]
    puts [format "timing %s: setup WNS %.1f ps (worst slack %.1f), TNS %.1f ps, hold worst slack %.1f ps (%s, slow corner)" \
        $stage [expr {min($wns, 0.0)}] $wns $tns $hold $clocks]
    report_checks -path_delay max -group_path_count $::report_path_count -format end -digits 1
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
    puts "saved $stage.odb and $stage.def"
}

proc report_corner_summary {stage note} {
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        puts [format "timing %s %s: setup worst slack %.1f ps, TNS %.1f ps, hold worst slack %.1f ps, TNS %.1f ps (%s)" \
            $stage $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner] $note]
    }
}

# Buffers, inverters and gates of both clock networks, from the clock pins down to the registers
proc clock_tree_cells {} {
    set found {}
    set frontier [list [port_net clk] [port_net hclk]]
    while {[llength $frontier] > 0} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set gate [string match ICG* [[$inst getMaster] getName]]
            if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]
                || [[$iterm getMTerm] getName] ne [expr {$gate ? "CLK" : "A"}]} {
                continue
            }
            set output [[$inst findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet]
            lappend found [get_cells [$inst getName]]
            if {$output ne "NULL"} {
                lappend frontier $output
            }
        }
    }
    return $found
}

# The router's own check of the routed database, which must find no violation
proc check_routing {stage} {
    tee -variable checked [list detailed_route -check_only -output_drc $::build_dir/reports/$stage.drc.rpt]
    set counts [regexp -all -inline -line {Number of violations = (\d+)} $checked]
    if {[llength $counts] == 0} {
        flow_fail "no violation count in the router's check"
    }
    set violations [lindex $counts end]
    puts "routing: $violations violations in the router's check"
    if {$violations > 0} {
        flow_fail "$violations routing violations, listed in $stage.drc.rpt"
    }
}

# Hold padding at port paths
# Each first load of the ports that match gets buffers in front of it, one at a time, until its early slack at
# every corner reaches the margin. The buffers are held against later repair. With an estimate given
# (-placement), parasitics are estimated again after each buffer; on extracted parasitics the new nets, each a
# buffer beside its pin, go without.
proc first_loads {net} {
    set loads {}
    foreach iterm [load_pins $net] {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend loads {*}[first_loads [[$inst findITerm Y] getNet]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pad_port_loads {ports margin prefix {estimate ""}} {
    set padded 0
    set serial 0
    while {[[block] findInst ${prefix}$serial] ne "NULL"} {
        incr serial
    }
    foreach bterm [[block] getBTerms] {
        if {![matches_any [$bterm getName] $ports]} {
            continue
        }
        foreach iterm [first_loads [$bterm getNet]] {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set box [[$iterm getInst] getBBox]
            for {set count 0} {$count < 40} {incr count} {
                set slack [get_property [get_pins $name] slack_min]
                if {![string is double -strict $slack] || $slack >= $margin} {
                    break
                }
                set net [odb::dbNet_create [block] ${prefix}${serial}_net]
                set old [$iterm getNet]
                $iterm disconnect
                $iterm connect $net
                set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::port_hold_buffer] ${prefix}$serial]
                [$buffer findITerm A] connect $old
                [$buffer findITerm Y] connect $net
                $buffer setLocation [$box xMin] [$box yMin]
                $buffer setPlacementStatus PLACED
                $buffer setDoNotTouch 1
                incr serial
                incr padded
                if {$estimate ne ""} {
                    estimate_parasitics $estimate
                }
            }
        }
    }
    return $padded
}

# Hold trimming at port paths
# A port path that the repairs padded far past the margin gives that time back, one hold buffer at a time from
# the load's side, while the early slack at every corner stays above the margin. Returns the buffers removed.
proc trim_port_loads {ports margin} {
    set removed 0
    foreach bterm [[block] getBTerms] {
        if {![matches_any [$bterm getName] $ports]} {
            continue
        }
        foreach iterm [first_loads [$bterm getNet]] {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            while {1} {
                set net [$iterm getNet]
                set driver [net_driver_inst $net]
                if {$driver eq "" || ![string match hold* [$driver getName]] || [llength [$net getITerms]] != 2} {
                    break
                }
                set input_net [[$driver findITerm A] getNet]
                set master [$driver getMaster]
                set x [[$driver getBBox] xMin]
                set y [[$driver getBBox] yMin]
                set driver_name [$driver getName]
                $iterm disconnect
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
                $iterm connect $input_net
                if {[get_property [get_pins $name] slack_min] < $margin} {
                    set net [odb::dbNet_create [block] ${driver_name}_net]
                    $iterm disconnect
                    $iterm connect $net
                    set buffer [odb::dbInst_create [block] $master $driver_name]
                    [$buffer findITerm A] connect $input_net
                    [$buffer findITerm Y] connect $net
                    $buffer setLocation $x $y
                    $buffer setPlacementStatus PLACED
                    break
                }
                incr removed
            }
        }
    }
    return $removed
}

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Port buffers
# The buffer beside each switching port, which sign-off requires, is held against repair from the clock tree
# on: a setup repair once removed two of them (run 12).
proc hold_port_buffers {} {
    set held 0
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                incr held
            }
        }
    }
    return $held
}

# The scan_en tree against timing repair
# scan_en is a case constant in both modes, so repair_timing sees no slack on the tree and removes its buffers,
# merging their loads (flow/README.rst). With scan_enable_hold set, the tree's cells and nets are held around each
# setup and hold repair, and every stage that repairs stops on a net of the tree above the stitched fanout.
proc hold_scan_enable_tree {hold} {
    if {!$::scan_enable_hold} {
        return
    }
    source [file join $::flow_dir scan_enable_tree.tcl]
    set cells 0
    foreach entry [scan_enable_nets] {
        set net [lindex $entry 0]
        $net setDoNotTouch $hold
        set driver [net_driver_inst $net]
        if {$driver ne "" && [tree_cell_flip $driver] >= 0} {
            $driver setDoNotTouch $hold
            incr cells
        }
    }
    puts "scan: [expr {$hold ? {held} : {released}}] $cells cells of the scan_en tree"
}

proc check_scan_enable_fanout {stage} {
    if {!$::scan_enable_hold} {
        return
    }
    source [file join $::flow_dir scan_enable_tree.tcl]
    set over [scan_enable_summary $stage]
    if {[llength $over] > 0} {
        flow_fail "$stage: [llength $over] nets of the scan_en tree drive more than $::scan_enable_fanout pins: [lrange $over 0 7]"
    }
}

# Under case analysis the timer gives the scan_en tree no slew, so repair_design -case_ports leaves the stitched
# tree's long nets as they are, and sign-off, which times them, found 23 of its pins over the 320 ps limit. The
# same held for scan_mode's nets to the clock gates' test enables (4 pins over, run 29). With scan_enable_hold
# set, both are repaired once more with scan_en and scan_mode free; both are 0 in the functional constraints.
proc repair_scan_enable_slew {value parasitics} {
    if {!$::scan_enable_hold} {
        return
    }
    set ports [get_ports [list $::scan_enable_port $::scan_mode_port]]
    unset_case_analysis $ports
    estimate_parasitics $parasitics
    repair_design -slew_margin $::slew_margin -cap_margin $::slew_margin
    set_case_analysis $value $ports
    estimate_parasitics $parasitics
}
