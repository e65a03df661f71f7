# Scan chains in leaf order, once the clock tree is built
# A chain link between registers on two leaf nets is timed with on-chip variation on every tree level below
# their common point, and hold repair pads it. Each chain keeps its registers and its ends. Its registers are
# taken in the order stitched, and each one pulls in after it the registers of its own leaf net that lie
# within scan_leaf_reach of it, so that the chain stays local. A synchronizer's second stage stays right
# behind its first.

proc scan_driver {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_scan_register $inst] || [string match scan_in_buffer_* [$inst getName]]} {
            return $inst
        }
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Net above a register's clock pin, past the balancing pads
proc leaf_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match clock_pad_* [$driver getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Chains as stitched
set follows [dict create]
set scan_flops {}
foreach inst [[block] getInsts] {
    if {![is_scan_register $inst]} {
        continue
    }
    lappend scan_flops $inst
    set driver [scan_driver [$inst findITerm SI]]
    if {$driver eq ""} {
        flow_fail "cannot trace the scan input of [$inst getName]"
    }
    dict set follows [$driver getName] $inst
}

estimate_parasitics -placement
set report [open $build_dir/reports/scan_reorder.rpt w]
puts $report "chain length leaves links_across_before links_across_after wire_before_um wire_after_um"
set removed 0
for {set index 0} {$index < $scan_chains} {incr index} {
    set head [[block] findInst scan_in_buffer_$index]
    if {$head eq "NULL"} {
        flow_fail "no scan_in_buffer_$index"
    }
    set order {}
    set current [$head getName]
    while {[dict exists $follows $current]} {
        set inst [dict get $follows $current]
        lappend order $inst
        set current [$inst getName]
    }

    # Units: a register, or a synchronizer's two stages
    set units {}
    for {set position 0} {$position < [llength $order]} {incr position} {
        set inst [lindex $order $position]
        if {[matches_any [$inst getName] $sync_first_stage_patterns]} {
            lappend units [list $inst [lindex $order [incr position]]]
        } else {
            lappend units [list $inst]
        }
    }

    # Each register, as the chain reaches it, pulls in the registers of its leaf net that lie within reach of
    # the last one taken, nearest first
    set leaves [dict create]
    foreach unit $units {
        dict lappend leaves [[leaf_net [lindex $unit 0]] getName] $unit
    }
    set taken [dict create]
    set new_order {}
    foreach unit $units {
        if {[dict exists $taken [[lindex $unit 0] getName]]} {
            continue
        }
        set key [[leaf_net [lindex $unit 0]] getName]
        while {$unit ne ""} {
            dict set taken [[lindex $unit 0] getName] 1
            lappend new_order {*}$unit
            set last [lindex $unit end]
            set unit ""
            set best [dbu $scan_leaf_reach]
            foreach other [dict get $leaves $key] {
                if {[dict exists $taken [[lindex $other 0] getName]]} {
                    continue
                }
                set gap [distance $last [lindex $other 0]]
                if {$gap <= $best} {
                    set unit $other
                    set best $gap
                }
            }
        }
    }
    if {[llength $new_order] != [llength $order]} {
        flow_fail "chain $index: reordered [llength $new_order] registers of [llength $order]"
    }

    # Figures before and after
    set across_before 0
    set across_after 0
    set wire_before 0
    set wire_after 0
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
        incr across_before [expr {[leaf_net $a] ne [leaf_net $b]}]
        incr wire_before [distance $a $b]
    }
    foreach a [lrange $new_order 0 end-1] b [lrange $new_order 1 end] {
        incr across_after [expr {[leaf_net $a] ne [leaf_net $b]}]
        incr wire_after [distance $a $b]
    }

    # Stitch again
    set old_nets {}
    set previous [[$head findITerm Y] getNet]
    foreach inst $new_order {
        set si [$inst findITerm SI]
        lappend old_nets [$si getNet]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set out_net [port_net "$scan_out_port\[$index\]"]
    set out_buffer [net_driver $out_net]
    if {$out_buffer eq "" || ![regexp {^BUF} [[$out_buffer getMaster] getName]]} {
        flow_fail "scan_out\[$index\] is not driven by a buffer"
    }
    set out_input [$out_buffer findITerm A]
    lappend old_nets [$out_input getNet]
    $out_input disconnect
    $out_input connect $previous

    # Buffers that fed only the old links
    foreach net [lsort -unique $old_nets] {
        while {$net ne "NULL" && [llength [load_pins $net]] == 0 && [llength [$net getBTerms]] == 0} {
            set driver [net_driver $net]
            if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
                break
            }
            set above [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
            set net $above
        }
    }
    puts $report [format "%d %d %d %d %d %.1f %.1f" $index [llength $order] [dict size $leaves] $across_before $across_after \
        [microns $wire_before] [microns $wire_after]]
    puts [format "scan: chain %2d reordered by leaf, %4d of %4d links across leaves (was %4d), %.0f um of links (was %.0f)" \
        $index $across_after [expr {[llength $order] - 1}] $across_before [microns $wire_after] [microns $wire_before]]
}
close $report
puts "scan: $removed buffers left without loads by the new links taken out"
