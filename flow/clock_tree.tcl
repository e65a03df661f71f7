# Clock network helpers for the tree stages: walking the network, buffers by hand and padding early subtrees

proc is_clock_cell {inst} {
    return [regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]
}

proc clock_cell_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc clock_cell_output {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[$iterm getInst] isBlock]} {
        set pin [$iterm getBBox]
        return [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_buffer {name master input_net output_net x y} {
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc clock_net {name} {
    set net [odb::dbNet_create [block] $name]
    $net setSigType CLOCK
    return $net
}

# Sinks of a clock net: register and macro clock pins, found through buffers, inverters and gates
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [load_pins $net] {
        set inst [$iterm getInst]
        if {[is_clock_cell $inst] && $iterm eq [clock_cell_input $inst]} {
            set below [[clock_cell_output $inst] getNet]
            if {$below ne "NULL"} {
                lappend sinks {*}[clock_sinks $below]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Clock nets behind the gates of a net, each gate's output net once
proc gated_nets {net} {
    set found {}
    foreach iterm [load_pins $net] {
        set inst [$iterm getInst]
        if {![is_clock_cell $inst] || $iterm ne [clock_cell_input $inst]} {
            continue
        }
        set below [[clock_cell_output $inst] getNet]
        if {$below eq "NULL"} {
            continue
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend found $below
        }
        lappend found {*}[gated_nets $below]
    }
    return $found
}

proc sink_latency {iterm} {
    set pin [get_pins -quiet [iterm_name $iterm]]
    if {$pin eq ""} {
        flow_fail "no timing pin [iterm_name $iterm]"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        flow_fail "no clock arrival at [iterm_name $iterm]"
    }
    return $arrival
}

# Latest and earliest sink under each clock-cell input pin, from a table of sink latencies
proc subtree_span {iterm latencies spans_var} {
    upvar $spans_var spans
    set inst [$iterm getInst]
    if {![is_clock_cell $inst] || $iterm ne [clock_cell_input $inst]} {
        set latency [dict get $latencies $iterm]
        return [list $latency $latency]
    }
    set low Inf
    set high -Inf
    set net [[clock_cell_output $inst] getNet]
    if {$net ne "NULL"} {
        foreach load [load_pins $net] {
            lassign [subtree_span $load $latencies spans] load_low load_high
            set low [expr {min($low, $load_low)}]
            set high [expr {max($high, $load_high)}]
        }
    }
    dict set spans $iterm [list $low $high]
    return [list $low $high]
}

# Padding
# Each load pin whose whole subtree ends earlier than the target by at least one pad buffer gets a chain of them
# in front of it, as high in the tree as the spread below allows. The count is rounded down, so that no subtree
# passes the target. Returns the buffers added.
proc pad_subtrees {net latencies spans target tolerance step_delay prefix} {
    set added 0
    foreach iterm [load_pins $net] {
        if {[dict exists $spans $iterm]} {
            lassign [dict get $spans $iterm] low high
        } else {
            set low [dict get $latencies $iterm]
            set high $low
        }
        set early [expr {$target - $high}]
        set count [expr {int($early / $step_delay)}]
        if {$early > $tolerance && $count > 0} {
            lassign [iterm_location $iterm] x y
            for {set index 0} {$index < $count} {incr index} {
                set name ${prefix}_$::pad_serial
                incr ::pad_serial
                set pad_net [clock_net ${name}_net]
                set old [$iterm getNet]
                $iterm disconnect
                $iterm connect $pad_net
                clock_buffer $name $::clock_pad_buffer $old $pad_net $x $y
                incr added
            }
            continue
        }
        if {$high - $low > $tolerance && [dict exists $spans $iterm]} {
            incr added [pad_subtrees [[clock_cell_output [$iterm getInst]] getNet] $latencies $spans $target \
                $tolerance $step_delay $prefix]
        }
    }
    return $added
}

# Latency of every sink of a clock net, as a dict of iterm to ps
proc sink_latencies {net} {
    set latencies [dict create]
    foreach iterm [clock_sinks $net] {
        dict set latencies $iterm [sink_latency $iterm]
    }
    return $latencies
}

proc latency_summary {latencies} {
    set values [dict values $latencies]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $low $high [expr {$high - $low}] [llength $values]]
}

# Trim
# A pad buffer that drives a clock gate, or takes a gate's slow edge, is slower than its counted delay, so a
# subtree padded in the last rounds can end past the latest sink that was never padded. Each sink later than the
# target by more than the margin loses the pad nearest to it, in rounds with the parasitics estimated again,
# unless that would leave an earliest sink below it more than the skew goal under the target. Returns the pads
# taken out.
proc pad_of {iterm prefix} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[string match ${prefix}_* [$driver getName]]} {
            return $driver
        }
        set net [[clock_cell_input $driver] getNet]
    }
    return ""
}

proc pad_delay {pad} {
    set from [get_property [get_pins [$pad getName]/A] arrival_max_rise]
    set to [get_property [get_pins [$pad getName]/Y] arrival_max_rise]
    return [expr {$to - $from}]
}

proc trim_pads {net target margin skew_goal prefix} {
    set removed 0
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set latencies [sink_latencies $net]
        set late [dict create]
        dict for {iterm latency} $latencies {
            if {$latency > $target + $margin} {
                set pad [pad_of $iterm $prefix]
                if {$pad ne ""} {
                    dict set late [$pad getName] $pad
                }
            }
        }
        set taken 0
        dict for {name pad} $late {
            set below [clock_sinks [[clock_cell_output $pad] getNet]]
            set low [tcl::mathfunc::min {*}[lmap iterm $below { dict get $latencies $iterm }]]
            if {$low - [pad_delay $pad] < $target - $skew_goal} {
                continue
            }
            set input [[clock_cell_input $pad] getNet]
            set output [[clock_cell_output $pad] getNet]
            foreach iterm [load_pins $output] {
                $iterm disconnect
                $iterm connect $input
            }
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $output
            incr taken
        }
        incr removed $taken
        if {$taken == 0} {
            break
        }
    }
    return $removed
}
