# Scan chains of mcr, stitched by location after the first global placement
source [file join [file dirname [info script]] common.tcl]
open_stage place_global
read_constraints

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [center $inst] u v
        incr x $u
        incr y $v
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc add_buffer {name master input_net location {output ""}} {
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    if {$output eq ""} {
        set output [odb::dbNet_create [block] ${name}_out]
    }
    if {$input_net ne ""} {
        [$buffer findITerm A] connect $input_net
    }
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc port_location {name} {
    set box [[[block] findBTerm $name] getBBox]
    set core [[block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [dbu 1])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [dbu 1])}]
    return [list $x $y]
}

# Register that drives a pin through buffers and inverters only, or nothing
proc driving_register {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[is_register $driver]} {
            return $driver
        }
        if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Scan flops by clock domain
set domains [dict create]
foreach inst [[block] getInsts] {
    if {![is_scan_register $inst]} {
        continue
    }
    set domain [clock_domain $inst]
    if {$domain eq ""} {
        flow_fail "cannot trace the clock of [$inst getName]"
    }
    dict lappend domains $domain $inst
}
set total 0
dict for {domain flops} $domains {
    incr total [llength $flops]
}

# Synchronizers
# A chain never ends on a synchronizer's first stage: each first stage is followed in its chain by its own
# second stage, so its output feeds nothing new and it is never the last flop.
set follower [dict create]
set followers [dict create]
foreach inst [[block] getInsts] {
    if {![is_scan_register $inst]} {
        continue
    }
    set first [driving_register [$inst findITerm D]]
    if {$first ne "" && [matches_any [$first getName] $sync_first_stage_patterns]} {
        dict set follower [$first getName] $inst
        dict set followers [$inst getName] 1
    }
}
foreach inst [[block] getInsts] {
    if {[is_scan_register $inst] && [matches_any [$inst getName] $sync_first_stage_patterns]
        && ![dict exists $follower [$inst getName]]} {
        flow_fail "synchronizer first stage [$inst getName] drives no second stage"
    }
}
puts "scan: [dict size $follower] synchronizer first stages, each followed by its second stage"

# Chains per domain
# One chain each, then one more at a time to the domain whose chains are longest, which keeps the longest
# chain as short as it can be. No chain mixes clocks or edges.
set shares [dict create]
dict for {domain flops} $domains {
    dict set shares $domain 1
}
if {[dict size $shares] > $scan_chains} {
    flow_fail "more clock domains than scan chains"
}
for {set chain [dict size $shares]} {$chain < $scan_chains} {incr chain} {
    set pick ""
    set longest 0
    dict for {domain count} $shares {
        set length [expr {([llength [dict get $domains $domain]] + $count - 1) / $count}]
        if {$length > $longest} {
            set pick $domain
            set longest $length
        }
    }
    dict incr shares $pick
}

# Order
# A domain's flops are cut by height into bands of equal count, north first. Each chain runs east along
# the upper half of its band and back west along the lower half, so it starts and ends at the west edge.
set chains {}
dict for {domain flops} $domains {
    set placed {}
    foreach inst $flops {
        if {[dict exists $followers [$inst getName]]} {
            continue
        }
        lassign [center $inst] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -decreasing -index 2 $placed]
    set count [dict get $shares $domain]
    set units [llength $placed]
    for {set band 0} {$band < $count} {incr band} {
        set from [expr {$band * $units / $count}]
        set to [expr {($band + 1) * $units / $count - 1}]
        set members [lrange $placed $from $to]
        set half [expr {[llength $members] / 2}]
        set east [lsort -integer -increasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set west [lsort -integer -decreasing -index 1 [lrange $members $half end]]
        set order {}
        foreach entry [concat $east $west] {
            set inst [lindex $entry 0]
            lappend order $inst
            if {[dict exists $follower [$inst getName]]} {
                lappend order [dict get $follower [$inst getName]]
            }
        }
        lassign [centroid $order] x y
        lappend chains [list $y $domain $order]
    }
}
set chains [lsort -integer -decreasing -index 0 $chains]

# The constraints time the ends of chain 1 against hclk and the others against clk, so the one hclk chain
# must come second from the north, as the config block's place in the north-west corner puts it.
set fabric_chains [lsearch -all -index 1 $chains hclk/*]
if {$fabric_chains ne {1}} {
    flow_fail "the hclk flops are on chains {$fabric_chains}, where the constraints expect chain 1 alone"
}

# Stitching
# Chain k runs from scan_in[k] to scan_out[k], both on the west edge at band k. Each end gets a buffer at
# its port. The existing output buffer of scan_out[k] is reused and its tie cell removed.
set report [open $build_dir/reports/scan_chains.rpt w]
puts $report "chain domain length first last"
set index 0
foreach chain $chains {
    lassign $chain y domain order
    set in_port "$scan_in_port\[$index\]"
    set out_port "$scan_out_port\[$index\]"
    set input [add_buffer scan_in_buffer_$index $port_buffer_master [port_net $in_port] [port_location $in_port]]
    set previous [[$input findITerm Y] getNet]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si connect $previous
        set previous [output_net $inst QN]
    }

    set out_net [port_net $out_port]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set driver_input [$driver findITerm A]
        set old [$driver_input getNet]
        $driver_input disconnect
        $driver_input connect $previous
        $driver setLocation {*}[port_location $out_port]
        $driver setPlacementStatus PLACED
        if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
            set tie [[lindex [$old getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    } else {
        if {$driver ne ""} {
            flow_fail "$out_port is driven by [[$driver getMaster] getName], not a buffer"
        }
        add_buffer scan_out_buffer_$index $port_buffer_master $previous [port_location $out_port] $out_net
    }
    puts $report "$index $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    puts [format "scan: chain %2d on %-10s %5d flops" $index $domain [llength $order]]
    incr index
}
close $report

# scan_en tree
# scan_en is under case analysis in the functional constraints, so repair leaves its loads alone. The tree
# is built here along the chains: a buffer for every run of consecutive flops of a chain, buffers over
# those until each chain has one, and a root over the chains. The inferred clock gates, whose SE also
# takes scan_en, get a tree of their own by location under the same root. No buffer drives more than the
# fanout setting.
set scan_enable [port_net $scan_enable_port]
set old_tree {}
set frontier [list $scan_enable]
while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend old_tree $inst
            lappend frontier [[$inst findITerm Y] getNet]
        }
    }
}

# Buffers over a list of input pins, at most the fanout setting each, level by level until one net is
# left; returns the input pin of the top buffer.
proc buffer_tree {pins prefix} {
    set level 0
    while {[llength $pins] > 1} {
        set inputs {}
        for {set from 0} {$from < [llength $pins]} {incr from $::scan_enable_fanout} {
            set group [lrange $pins $from [expr {$from + $::scan_enable_fanout - 1}]]
            set buffer [add_buffer ${prefix}_${level}_$from $::buffer_master "" \
                [centroid [lmap pin $group { $pin getInst }]]]
            set net [[$buffer findITerm Y] getNet]
            foreach pin $group {
                $pin disconnect
                $pin connect $net
            }
            lappend inputs [$buffer findITerm A]
            incr ::tree_buffers
        }
        set pins $inputs
        incr level
    }
    return [lindex $pins 0]
}

set gate_pins {}
foreach net [concat [list $scan_enable] [lmap inst $old_tree { [$inst findITerm Y] getNet }]] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
            lassign [center $inst] x y
            lappend gate_pins [list $iterm [expr {$y / [dbu 20]}] $x]
        }
    }
}
set gate_pins [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $gate_pins]] { lindex $entry 0 }]

set tree_buffers 0
set tops {}
set index 0
foreach chain $chains {
    set pins [lmap inst [lindex $chain 2] { $inst findITerm SE }]
    lappend tops [buffer_tree $pins scan_en_$index]
    incr index
}
if {[llength $gate_pins] > 0} {
    lappend tops [buffer_tree $gate_pins scan_en_gates]
}
[buffer_tree $tops scan_en_root] connect $scan_enable

set removed 0
foreach inst [lreverse $old_tree] {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}
set direct 0
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} {
        incr direct
    }
}
puts "scan: scan_en drives $direct pins at the port and a tree of $tree_buffers buffers, at most $scan_enable_fanout loads each, to the scan flops and [llength $gate_pins] clock gates; $removed cells of an earlier tree removed"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies
check_endpoints

save_stage scan_stitch
