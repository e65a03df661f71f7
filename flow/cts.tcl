# Clock distribution of mcr: trunk, spine, gates at the taps and a balanced subtree under each
source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir clock_tree.tcl]
open_stage place_detail
read_constraints
load_wire_models
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Bank row and channels
set banks [lmap entry [lsort -integer -index 1 [lmap bank [macros_of $bank_master] { list $bank [[$bank getBBox] xMin] }]] {
    lindex $entry 0
}]
set row_x0 [microns [[[lindex $banks 0] getBBox] xMin]]
set row_y0 [microns [[[lindex $banks 0] getBBox] yMin]]
set row_y1 [microns [[[lindex $banks 0] getBBox] yMax]]
set spine_y [expr {($row_y0 + $row_y1) / 2}]
set channels {}
foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
    set gap_x0 [microns [[$left getBBox] xMax]]
    set gap_x1 [microns [[$right getBBox] xMin]]
    if {$gap_x1 - $gap_x0 > 1.0} {
        lappend channels [expr {($gap_x0 + $gap_x1) / 2}]
    }
}
if {[llength $channels] != $bank_count / 2} {
    flow_fail "found [llength $channels] pin channels in the bank row, expected [expr {$bank_count / 2}]"
}
set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y1 [microns [$core yMax]]
set corner_x1 [expr {$row_x0 - $bank_halo_x}]
set corner_y0 [expr {$core_y1 - $config_corner_height}]

proc in_config_corner {x y} {
    return [expr {[microns $x] < $::corner_x1 && [microns $y] > $::corner_y0}]
}

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well apart from their registers. Their
# clock pins leave the network now and join a leaf net of their own gate's tree once it is built.
# A pin behind a leaf gate of its own stays on it, and the gate leaves the network instead, to hang on its parent
# gate's output once the tree under that gate is built.
set sram_pins {}
set leaf_gates {}
foreach macro [concat [macros_of $bank_master] [macros_of $queue_master]] {
    foreach pin {clk rclk wclk} {
        set iterm [$macro findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [net_driver [$iterm getNet]]
        if {$clock_leaf_gates} {
            if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
                flow_fail "[iterm_name $iterm] has no leaf clock gate"
            }
            set parent [net_driver [[clock_cell_input $driver] getNet]]
            if {$parent eq "" || ![string match ICG* [[$parent getMaster] getName]]} {
                flow_fail "the leaf gate [$driver getName] of [iterm_name $iterm] hangs on no gate"
            }
            lappend leaf_gates [list $driver $parent]
            [clock_cell_input $driver] disconnect
            continue
        }
        lappend sram_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $sram_pins] SRAM clock pins taken off the network until the tree is built"
if {$clock_leaf_gates} {
    puts "clock tree: [llength $leaf_gates] leaf gates taken off their parent gates' nets until the tree is built"
}

# Taps
# One on the spine west of the bank row for the west units, one in each pin channel for its two banks and the
# nearest branches, and one off the trunk for the configuration corner.
set taps [dict create west [list [expr {$row_x0 - $bank_halo_x - 2.0}] $spine_y]]
set index 0
foreach x $channels {
    dict set taps channel_$index [list $x $spine_y]
    incr index
}

proc nearest_tap {x y} {
    if {[in_config_corner $x $y]} {
        return config
    }
    set best ""
    set best_distance Inf
    dict for {name place} $::taps {
        if {$name eq "config"} {
            continue
        }
        lassign $place tap_x tap_y
        set distance [expr {abs([microns $x] - $tap_x) + abs([microns $y] - $tap_y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

proc centroid_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [iterm_location $iterm] u v
        incr x $u
        incr y $v
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Gates of the design and the other loads of the clock pin
# The RTL's gate wrappers (an ICG named *gate.u_icg) go to a tap. Inferred gates and ungated registers stay
# where they are placed and hang on the nearest tap.
set clock_pin_net [port_net clk]
set members [dict create]
set moved_gates {}
set config_sinks {}
foreach iterm [load_pins $clock_pin_net] {
    set inst [$iterm getInst]
    set design_gate [expr {[string match ICG* [[$inst getMaster] getName]] && [string match *gate.u_icg [$inst getName]]}]
    if {$design_gate} {
        set sinks [clock_sinks [[clock_cell_output $inst] getNet]]
        lassign [centroid_of $sinks] x y
        lappend moved_gates $inst
    } else {
        lassign [iterm_location $iterm] x y
    }
    set tap [nearest_tap $x $y]
    dict lappend members $tap $iterm
    if {$tap eq "config"} {
        lappend config_sinks [list $x $y]
    }
}
if {[llength $config_sinks] > 0} {
    set x [expr {[tcl::mathop::+ {*}[lmap place $config_sinks { lindex $place 0 }]] / [llength $config_sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $config_sinks { lindex $place 1 }]] / [llength $config_sinks]}]
    dict set taps config [list [microns $x] [microns $y]]
}

# Trunk and spine
# The spine's taps are split into a west and an east arm, each one net with its driver in the channel nearest
# the arm's middle. The trunk runs from the pin down to just north of the bank row, where it forks, and each
# fork runs east along the row and down a channel to its arm's driver, with a buffer every clock_trunk_step um.
proc path_length {path} {
    set length 0.0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return $length
}

proc point_along {path distance} {
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length} {
            set share [expr {$length > 0 ? $distance / $length : 0}]
            return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
        }
        set distance [expr {$distance - $length}]
    }
    return [lindex $path end]
}

set spine_taps [lsort -real -index 1 [lmap {name place} [dict remove $taps config] { list $name [lindex $place 0] }]]
set half [expr {[llength $spine_taps] / 2}]
set arms [dict create west [lrange $spine_taps 0 [expr {$half - 1}]] east [lrange $spine_taps $half end]]
set split_x [expr {([lindex $spine_taps [expr {$half - 1}] 1] + [lindex $spine_taps $half 1]) / 2}]

set port_box [[[block] findBTerm clk] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set trunk_y [expr {$row_y1 + $bank_halo_y + 3.0}]
set trunk_nets [list [clock_net clock_trunk_pin] [clock_net clock_trunk_fork]]
clock_buffer clock_trunk_pin_buffer $clock_pin_buffer $clock_pin_net [lindex $trunk_nets 0] \
    [dbu $port_x] [dbu [expr {$core_y1 - 1.0}]]
clock_buffer clock_trunk_fork_buffer $clock_trunk_buffer [lindex $trunk_nets 0] [lindex $trunk_nets 1] \
    [dbu $port_x] [dbu $trunk_y]

set spine_nets [dict create]
dict for {arm arm_taps} $arms {
    set middle [expr {([lindex $arm_taps 0 1] + [lindex $arm_taps end 1]) / 2}]
    set arm_x [lindex $channels 0]
    foreach x $channels {
        if {abs($x - $middle) < abs($arm_x - $middle)} {
            set arm_x $x
        }
    }
    set path [list [list $port_x $trunk_y] [list $arm_x $trunk_y] [list $arm_x $spine_y]]
    set length [path_length $path]
    set stages [expr {max(1, int(ceil($length / $clock_trunk_step)))}]
    set input [lindex $trunk_nets 1]
    for {set stage 1} {$stage < $stages} {incr stage} {
        lassign [point_along $path [expr {$length * $stage / $stages}]] x y
        set output [clock_net clock_trunk_${arm}_$stage]
        clock_buffer clock_trunk_${arm}_${stage}_buffer $clock_trunk_buffer $input $output [dbu $x] [dbu $y]
        lappend trunk_nets $output
        set input $output
    }
    set net [clock_net clock_spine_$arm]
    clock_buffer clock_spine_${arm}_buffer $clock_spine_buffer $input $net [dbu $arm_x] [dbu [expr {$spine_y + 3.0}]]
    dict set spine_nets $arm $net
    lappend trunk_nets $net
    puts [format "clock tree: %s arm driven at x %.1f over taps %s, %.0f um of trunk from the fork, %d buffers on it" \
        $arm $arm_x [join [lmap tap $arm_taps { lindex $tap 0 }] ", "] $length [expr {$stages - 1}]]
}

# Spine and taps
# The design's gates join the spine itself, beside their tap, so that no buffer stands between the trunk and
# a gate. The ungated loads of a tap's region hang on a tap buffer. In the configuration corner a buffer off
# the first trunk net drives the gates and another the ungated loads.
set tree_nets {}
set gate_nets {}
dict for {name place} $taps {
    if {![dict exists $members $name]} {
        continue
    }
    lassign $place x y
    if {$name eq "config"} {
        set source [lindex $trunk_nets 0]
    } else {
        set source [dict get $spine_nets [expr {$x < $split_x ? "west" : "east"}]]
    }
    set gate_net $source
    if {$name eq "config"} {
        set gate_net [clock_net clock_gates_$name]
        clock_buffer clock_gates_${name}_buffer $clock_tap_buffer $source $gate_net [dbu $x] [dbu [expr {$y + 1.0}]]
        lappend gate_nets $gate_net
    }
    set tap_net ""
    set gates 0
    set ungated 0
    foreach iterm [dict get $members $name] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[lsearch -exact $moved_gates $inst] >= 0} {
            $iterm connect $gate_net
            incr gates
            set offset [expr {($gates % 2 ? 1 : -1) * (($gates + 1) / 2) * 2 * $row_height}]
            $inst setLocation [dbu [expr {$x - 0.6}]] [dbu [expr {$y + $offset}]]
            $inst setPlacementStatus PLACED
            $inst swapMaster [[ord::get_db] findMaster $clock_gate_master]
            continue
        }
        if {$tap_net eq ""} {
            set tap_net [clock_net clock_tap_$name]
            clock_buffer clock_tap_${name}_buffer $clock_tap_buffer $source $tap_net [dbu $x] [dbu $y]
            lappend tree_nets $tap_net
        }
        $iterm connect $tap_net
        incr ungated
    }
    puts [format "clock tree: tap %-9s at %6.1f %6.1f, %2d design gates and %2d ungated loads" $name $x $y $gates $ungated]
}

# Subtrees
# Every tap net and every gated net gets its own tree. The tree builder balances none of them against the
# others, which the padding below does.
set fabric_net [port_net hclk]
lappend tree_nets $fabric_net
set direct_nets {}
set wide 0
foreach net [concat $tree_nets $gate_nets [dict values $spine_nets]] {
    foreach gated [gated_nets $net] {
        set gate [net_driver $gated]
        set loads [load_pins $gated]
        set xs [lmap iterm $loads { lindex [iterm_location $iterm] 0 }]
        set ys [lmap iterm $loads { lindex [iterm_location $iterm] 1 }]
        set span [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        if {[llength $loads] <= $clock_direct_fanout && ![string match *gate.u_icg [$gate getName]]
                && $span <= $clock_tree_span} {
            set master [expr {$span > $clock_direct_span ? $clock_wide_gate_master : $clock_direct_gate_master}]
            $gate swapMaster [[ord::get_db] findMaster $master]
            lappend direct_nets $gated
            continue
        }
        if {$clock_wide_buffer ne "" && [llength $loads] <= $clock_direct_fanout
                && ![string match *gate.u_icg [$gate getName]]} {
            lassign [centroid_of $loads] x y
            set wide_net [clock_net clock_wide_$wide]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $wide_net
            }
            clock_buffer clock_wide_${wide}_buffer $clock_wide_buffer $gated $wide_net $x $y
            $gate swapMaster [[ord::get_db] findMaster $clock_direct_gate_master]
            incr wide
            continue
        }
        lappend tree_nets $gated
    }
}
puts "clock tree: [llength $direct_nets] inferred gates drive their registers without a tree, $wide through one buffer"
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] -buf_list $clock_tree_buffers \
    -root_buf [lindex $clock_tree_buffers end] -sink_clustering_size $clock_sink_cluster {*}[tree_slew_options $clock_max_slew]
puts "clock tree: subtrees built on [llength $tree_nets] nets"

# Leaf gates back, each straight on its parent gate's output
foreach entry $leaf_gates {
    lassign $entry gate parent
    [clock_cell_input $gate] connect [[clock_cell_output $parent] getNet]
}
if {$clock_leaf_gates} {
    puts "clock tree: [llength $leaf_gates] leaf gates on their parent gates' outputs"
}

# SRAM clock pins back
# An SRAM clock pin loads 25 fF, as much as fifty register pins, so each gets a buffer of its own beside it. The
# buffer hangs on the net that drives the leaf buffers of its gate's tree nearest the pin, at the same level as
# those leaves.
proc leaf_buffers {net} {
    set leaves {}
    foreach iterm [load_pins $net] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set below [[clock_cell_output $inst] getNet]
        set deeper [leaf_buffers $below]
        if {[llength $deeper] == 0} {
            lappend leaves $inst
        } else {
            lappend leaves {*}$deeper
        }
    }
    return $leaves
}
foreach entry $sram_pins {
    lassign $entry iterm gated
    lassign [iterm_location $iterm] x y
    set parent $gated
    set best_distance Inf
    foreach leaf [leaf_buffers $gated] {
        lassign [iterm_location [clock_cell_output $leaf]] u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$distance < $best_distance} {
            set parent [[clock_cell_input $leaf] getNet]
            set best_distance $distance
        }
    }
    set name clock_sram_[string map {\\ {} [ _ ] _ . _ / _} [iterm_name $iterm]]
    set net [clock_net $name]
    $iterm connect $net
    set edge [expr {$x < [[[$iterm getInst] getBBox] xMin] + [[[$iterm getInst] getBBox] getDX] / 2 ? -1 : 1}]
    clock_buffer ${name}_buffer $clock_sram_buffer $parent $net [expr {$x + $edge * [dbu 2.0]}] $y
}
puts "clock tree: [llength $sram_pins] SRAM clock pins on buffers of their own at the leaf level of their gates' trees"

# Legalize the new cells before they are timed for balance
global_connect
detailed_placement

# Balance
# Subtrees whose latest sink is early against the latest of the whole clock get pad buffers, in rounds with
# the parasitics estimated again between them. A pad buffer is counted at the upper end of its delay, so that
# no round overshoots the latest sink and makes it later.
# With clock_fabric_target core, hclk's subtrees are padded to clk's latest sink instead of their own.
set pad_serial 0
set core_latest ""
foreach net [list $clock_pin_net $fabric_net] {
    set name [[lindex [$net getBTerms] 0] getName]
    for {set round 0} {$round < $clock_balance_rounds} {incr round} {
        estimate_parasitics -placement
        set latencies [sink_latencies $net]
        lassign [latency_summary $latencies] low high skew count
        set spans [dict create]
        foreach iterm [load_pins $net] {
            subtree_span $iterm $latencies spans
        }
        set target $high
        if {$net eq $clock_pin_net} {
            set core_latest $high
        } elseif {$clock_fabric_target eq "core"} {
            set target [expr {max($high, $core_latest)}]
        }
        set added [pad_subtrees $net $latencies $spans $target $clock_balance_tolerance $clock_pad_delay clock_pad_$name]
        set latest ""
        dict for {iterm latency} $latencies {
            if {$latency == $high} {
                set latest [iterm_name $iterm]
            }
        }
        puts [format "clock tree: %s round %d, %d sinks from %.1f to %.1f ps (skew %.1f, latest %s), %d pad buffers added" \
            $name $round $count $low $high $skew $latest $added]
        if {$added == 0} {
            break
        }
    }
    if {$clock_pad_trim && $net eq $clock_pin_net} {
        estimate_parasitics -placement
        set unpadded -Inf
        dict for {iterm latency} [sink_latencies $net] {
            if {[pad_of $iterm clock_pad_$name] eq ""} {
                set unpadded [expr {max($unpadded, $latency)}]
            }
        }
        if {$unpadded == -Inf} {
            flow_fail "every sink of $name is behind a pad buffer, so there is no latest unpadded sink to trim to"
        }
        set trimmed [trim_pads $net $unpadded $clock_trim_margin $clock_trim_skew clock_pad_$name]
        puts [format "clock tree: %s trimmed to %.1f ps, %d pad buffers taken out" $name $unpadded $trimmed]
    }
}

# Rules for the upper clock nets
# Double spacing only: the router keeps a double width only as a taper, since the kit's cuts must be as wide
# as the metal.
create_ndr -name $clock_ndr -spacing *2
foreach net [concat $trunk_nets $gate_nets] {
    assign_ndr -ndr $clock_ndr -net [$net getName]
}

# Legalize
global_connect
detailed_placement
if {[catch {check_placement -verbose -report_file_name $build_dir/reports/cts.placement.rpt} message]} {
    flow_fail "illegal placement: $message"
}
check_supplies

# Latency and skew at the slow corner
estimate_parasitics -placement
foreach net [list $clock_pin_net $fabric_net] {
    lassign [latency_summary [sink_latencies $net]] low high skew count
    puts [format "clock %s: %d flop and SRAM clock pins, latency %.1f to %.1f ps, skew %.1f ps (placement parasitics, late derate)" \
        [[lindex [$net getBTerms] 0] getName] $count $low $high $skew]
}

# Scan chains in leaf order
if {$scan_leaf_order} {
    source [file join $flow_dir scan_reorder.tcl]
}

# Timing with the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_design_area
report_timing_summary cts "propagated clocks"
save_stage cts
