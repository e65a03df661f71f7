# Functional ECO of release 1.1 on the routed database of release 1.0
# The patch data (eco_patch.py) names the new cells, the new registers, the leaves they read and the endpoints
# they drive. Released cells stay where they are: only new cells are placed, and only touched nets are routed.
source [file join [file dirname [info script]] eco_common.tcl]
read_corner_libraries
read_db $::env(ECO_START)
load_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(ECO_PATCH)
set eco_tag eco_
# Free sites kept on either side of each new cell when it is placed
set eco_cell_padding 1

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_location {net} {
    set driver [driver_iterm $net]
    if {$driver ne ""} {
        return [center [$driver getInst]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return ""
}

# Instance names in the database escape the brackets of the RTL's names
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Start
# The released cells, with their masters and places, so that the end can show what moved or changed
remove_fillers
set released [dict create]
foreach inst [[block] getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] [center $inst] [$inst getPlacementStatus]]
}
set released_nets [dict create]
foreach net [[block] getNets] {
    dict set released_nets [$net getName] 1
}
write_released $released
puts "eco: [dict size $released] cells in the released database"
global_route -start_incremental

# Registers of the database by their RTL names
set registers [dict create]
foreach inst [[block] getInsts] {
    if {[is_register $inst]} {
        dict set registers [string map {\\ {}} [lindex [split [$inst getName] \$] 0]] $inst
    }
}

# Nets that carry a leaf's value: the leaf's own net and those behind buffers and pairs of inverters on it
proc buffer_equivalents {net} {
    set found [list $net]
    set seen [dict create [$net getName] 0]
    set frontier [list [list $net 0]]
    while {[llength $frontier] > 0} {
        lassign [lindex $frontier 0] current inverted
        set frontier [lrange $frontier 1 end]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $::new_cells [$inst getName]]
                || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            set parity [expr {[string match INV* [[$inst getMaster] getName]] ? 1 - $inverted : $inverted}]
            if {$output eq "NULL" || [dict exists $seen [$output getName]]} {
                continue
            }
            dict set seen [$output getName] $parity
            lappend frontier [list $output $parity]
            if {$parity == 0} {
                lappend found $output
            }
        }
    }
    return $found
}

# The database net of a leaf; constants get a tie cell of their own
set tie_count 0
proc leaf_net {leaf} {
    lassign $leaf kind name pin
    switch -- $kind {
        register {
            if {![dict exists $::registers $name]} {
                flow_fail "the patch reads register $name, which the database does not have"
            }
            set net [[[dict get $::registers $name] findITerm $pin] getNet]
        }
        database {
            set net [[block] findNet $name]
        }
        port {
            set net [port_net $name]
        }
        macro {
            set net [[[[block] findInst [database_name $name]] findITerm $pin] getNet]
        }
        net {
            return [dict get $::eco_nets $name]
        }
        constant {
            set master [expr {$name eq "1'b1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
            set tie [odb::dbInst_create [block] [[ord::get_db] findMaster $master] ${::eco_tag}tie_$::tie_count]
            dict set ::new_cells [$tie getName] $tie
            set net [odb::dbNet_create [block] ${::eco_tag}tie_net_$::tie_count]
            [$tie findITerm [expr {$name eq "1'b1" ? "H" : "L"}]] connect $net
            incr ::tie_count
            return $net
        }
        default {
            flow_fail "unknown leaf $leaf"
        }
    }
    if {$net eq "NULL" || $net eq ""} {
        flow_fail "the database has no net for the leaf $leaf"
    }
    return $net
}

# New cells and registers
# New registers are built as their scan twins, as the released flops were.
set new_cells [dict create]
set eco_nets [dict create]
set net_members [dict create]
set pin_leaves {}
set new_registers {}
foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $eco_tag$name]
    if {$inst eq "NULL"} {
        flow_fail "cannot create $name of $master"
    }
    dict set new_cells [$inst getName] $inst
    foreach {pin leaf} $pins {
        lappend pin_leaves [list $inst $pin $leaf]
    }
}
foreach entry $eco_registers {
    lassign $entry name master sibling pins
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster [scan_twin $master]] [database_name $name]]
    if {$inst eq "NULL"} {
        flow_fail "cannot create register $name"
    }
    dict set new_cells [$inst getName] $inst
    dict set registers [lindex [split $name \$] 0] $inst
    lappend new_registers [list $inst $sibling]
    [$inst findITerm QN] connect [odb::dbNet_create [block] "$eco_tag[$inst getName]_QN"]
    dict lappend net_members "register [lindex [split $name \$] 0]" [$inst getName]
    foreach {pin leaf} $pins {
        if {$pin ne "QN"} {
            lappend pin_leaves [list $inst $pin $leaf]
        }
    }
}
foreach entry $pin_leaves {
    lassign $entry inst pin leaf
    if {[lindex $leaf 0] eq "net" && ![dict exists $eco_nets [lindex $leaf 1]]} {
        dict set eco_nets [lindex $leaf 1] [odb::dbNet_create [block] $eco_tag[lindex $leaf 1]]
    }
}
puts "eco: [dict size $new_cells] new cells, [llength $new_registers] of them registers, [dict size $eco_nets] new nets"

# Where the new cells go
# Each new cell starts at the mean place of the endpoints that it feeds, through other new cells, so that a
# bank's new logic gathers beside that bank's arbiter registers and address pins, where the logic it replaces
# stood. New registers feed their bank's logic and take its place too.
set loads_of [dict create]
foreach entry $pin_leaves {
    lassign $entry inst pin leaf
    if {[lindex $leaf 0] eq "net"} {
        dict lappend loads_of "net [lindex $leaf 1]" [$inst getName]
    } elseif {[lindex $leaf 0] eq "register"} {
        dict lappend loads_of "register [lindex $leaf 1]" [$inst getName]
    }
}
set drives [dict create]
foreach entry $eco_cells {
    lassign $entry name master pins
    foreach {pin leaf} $pins {
        if {[lindex $leaf 0] eq "net" && [dict exists $loads_of "net [lindex $leaf 1]"]} {
            dict set drives $eco_tag$name [dict get $loads_of "net [lindex $leaf 1]"]
        }
    }
}
foreach entry $new_registers {
    set name [lindex [split [string map {\\ {}} [[lindex $entry 0] getName]] \$] 0]
    if {[dict exists $loads_of "register $name"]} {
        dict set drives [[lindex $entry 0] getName] [dict get $loads_of "register $name"]
    }
}
proc endpoint_iterm {endpoint} {
    lassign $endpoint kind owner pin
    set inst [[block] findInst [database_name $owner]]
    if {$inst eq "NULL"} {
        flow_fail "no endpoint $owner in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        flow_fail "no pin $pin on $owner"
    }
    return $iterm
}
set homes [dict create]
set endpoint_nets [dict create]
set endpoint_places {}
foreach endpoint $eco_endpoints {
    set leaf [lindex $endpoint 3]
    if {[lindex $leaf 0] ne "net"} {
        continue
    }
    set iterm [endpoint_iterm $endpoint]
    set location [expr {[[[$iterm getInst] getMaster] isBlock] ? [iterm_location $iterm] : [center [$iterm getInst]]}]
    set index [llength $endpoint_places]
    lappend endpoint_places $location
    dict set endpoint_nets [lindex $leaf 1] $index
}
foreach entry $eco_cells {
    lassign $entry name master pins
    foreach {pin pin_leaf} $pins {
        if {[regexp {^(Y|QN|CON|SN)$} $pin] && [lindex $pin_leaf 0] eq "net" && [dict exists $endpoint_nets [lindex $pin_leaf 1]]} {
            dict set homes $eco_tag$name [dict get $endpoint_nets [lindex $pin_leaf 1]] 1
        }
    }
}
# Homes pass backwards from the cells that drive endpoints to the cells that feed them
for {set round 0} {$round < 60} {incr round} {
    set changed 0
    dict for {name targets} $drives {
        set found [expr {[dict exists $homes $name] ? [dict get $homes $name] : [dict create]}]
        set before [dict size $found]
        foreach target $targets {
            if {[dict exists $homes $target]} {
                set found [dict merge $found [dict get $homes $target]]
            }
        }
        if {[dict size $found] != $before} {
            dict set homes $name $found
            set changed 1
        }
    }
    if {!$changed} {
        break
    }
}
set places [dict create]
set core [[block] getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set homeless 0
dict for {name inst} $new_cells {
    set points {}
    if {[dict exists $homes $name]} {
        foreach index [dict keys [dict get $homes $name]] {
            lappend points [lindex $endpoint_places $index]
        }
    } else {
        set points [list $middle]
        incr homeless
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
puts "eco: $homeless new cells feed no endpoint and start at the middle of the core"
dict for {name inst} $new_cells {
    lassign [dict get $places $name] x y
    $inst setLocation [expr {round($x) - [[$inst getMaster] getWidth] / 2}] [expr {round($y) - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Connections
# A pin that reads a released net takes the copy of it behind buffers whose driver is nearest.
set touched [dict create]
proc nearest_net {nets inst} {
    lassign [center $inst] x y
    set best ""
    set best_distance 0
    foreach net $nets {
        set location [net_location $net]
        if {$location eq ""} {
            continue
        }
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [expr {$best eq "" ? [lindex $nets 0] : $best}]
}
foreach entry $pin_leaves {
    lassign $entry inst pin leaf
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        flow_fail "no pin $pin on [$inst getName]"
    }
    if {[lindex $leaf 0] in {net constant}} {
        $iterm connect [leaf_net $leaf]
        continue
    }
    set net [nearest_net [buffer_equivalents [leaf_net $leaf]] $inst]
    $iterm connect $net
    dict set touched [$net getName] 1
}

# Endpoints
# The new logic takes over the net that the released logic drove into each endpoint, behind any buffers that
# serve that endpoint alone, so hold buffers in front of a register or a macro pin stay in place.
set removed_drivers {}
set taken [dict create]
foreach endpoint $eco_endpoints {
    set pin [endpoint_iterm $endpoint]
    set leaf [lindex $endpoint 3]
    set net [$pin getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [load_pins $net]] == 1} {
        set driver [driver_iterm $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]] || [dict exists $new_cells [[$driver getInst] getName]]} {
            break
        }
        set pin [[$driver getInst] findITerm A]
        set net [$pin getNet]
    }
    if {[lindex $leaf 0] ne "net"} {
        set source [nearest_net [buffer_equivalents [leaf_net $leaf]] [$pin getInst]]
        set old [$pin getNet]
        $pin disconnect
        $pin connect $source
        dict set touched [$source getName] 1
        if {$old ne "NULL"} {
            dict set touched [$old getName] 1
            set driver [driver_iterm $old]
            if {$driver ne ""} {
                lappend removed_drivers [[$driver getInst] getName]
            }
        }
        continue
    }
    set eco_net [dict get $eco_nets [lindex $leaf 1]]
    if {[dict exists $taken [lindex $leaf 1]]} {
        set eco_net [dict get $taken [lindex $leaf 1]]
    }
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [load_pins $net]] == 1
        && ![dict exists $taken [lindex $leaf 1]]} {
        # The endpoint's net changes driver: the released driver lets go, the new one and its new loads join
        set driver [driver_iterm $net]
        if {$driver ne ""} {
            lappend removed_drivers [[$driver getInst] getName]
            $driver disconnect
        }
        foreach iterm [$eco_net getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
        odb::dbNet_destroy $eco_net
        dict set taken [lindex $leaf 1] $net
        dict set touched [$net getName] 1
    } else {
        set old [$pin getNet]
        $pin disconnect
        $pin connect $eco_net
        if {$old ne "NULL"} {
            dict set touched [$old getName] 1
            set driver [driver_iterm $old]
            if {$driver ne "" && [llength [load_pins $old]] == 0 && [llength [$old getBTerms]] == 0} {
                lappend removed_drivers [[$driver getInst] getName]
            }
        }
    }
}

# Clocks and scan enable of the new registers
# Each new register takes the clock leaf net and the scan enable net of the nearest released register under
# the same clock gate, that is of its own arbiter.
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [driver_iterm $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [[$driver getInst] getMaster]
        if {[string match ICG* [$cell getName]]} {
            return [[$driver getInst] getName]
        }
        if {![regexp {^(BUF|INV)} [$cell getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
foreach entry $new_registers {
    lassign $entry inst sibling
    if {![dict exists $registers $sibling]} {
        flow_fail "no released register $sibling to take the clock of [$inst getName] from"
    }
    set gate [clock_gate_of [dict get $registers $sibling]]
    set prefix [lindex [split $sibling .] 0]
    set peers {}
    dict for {name register} $registers {
        if {[string first "$prefix." $name] == 0 && ![dict exists $new_cells [$register getName]]
            && [clock_gate_of $register] eq $gate} {
            lappend peers $register
        }
    }
    if {$gate eq "" || [llength $peers] == 0} {
        flow_fail "no clock gate or released registers under it for [$inst getName]"
    }
    lassign [center $inst] x y
    set nearest ""
    foreach peer $peers {
        lassign [center $peer] u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $peer
            set best $distance
        }
    }
    foreach pin {CLK SE} {
        set net [[$nearest findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
}

# Dead logic
# Released cells that drive nothing any more go, and so do the cells that then drive nothing, back to the
# registers. Registers, macros, clock gates and port buffers are never taken out here.
set removed {}
set frontier $removed_drivers
while {[llength $frontier] > 0} {
    set name [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set inst [[block] findInst $name]
    if {$inst eq "NULL" || [dict exists $new_cells $name] || [is_register $inst]
        || [[$inst getMaster] isBlock] || [regexp {^(ICG|TAP)} [[$inst getMaster] getName]]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [load_pins $net]] > 0 || [llength [$net getBTerms]] > 0} {
                set used 1
            }
        }
    }
    if {$used} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                dict unset touched [$net getName]
                odb::dbNet_destroy $net
            }
        } else {
            lappend inputs $net
        }
    }
    lappend removed $name
    odb::dbInst_destroy $inst
    foreach net $inputs {
        dict set touched [$net getName] 1
        set driver [driver_iterm $net]
        if {$driver ne ""} {
            lappend frontier [[$driver getInst] getName]
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
        }
    }
}
puts "eco: [llength $removed] released cells drive nothing any more and are removed"

# Placement of the new cells
# Every released cell is held where it stands, so the legalizer moves only new cells, into the free sites
# nearest to where they start. A bank's new logic all starts beside its arbiter, and packed there it crowded
# the routes over it (the first trial left 24,000 violations for detailed routing to clear), so each new cell
# keeps a free site on either side.
hold_released 1
set_placement_padding -instances [get_cells [dict keys $new_cells]] -left $eco_cell_padding -right $eco_cell_padding
detailed_placement
set_placement_padding -instances [get_cells [dict keys $new_cells]] -left 0 -right 0
hold_released 0
check_released_places "placement 1"

# Scan chains
# Each chain is traced from its scan input, through the buffers and inverter pairs that repair put on its
# links, to its scan output. The new
# registers join the clk chains so that every chain ends within one flop of the others: each goes after the
# nearest flop of a chain that still has room, taking the nearest pairs first.
proc next_in_chain {net out_port} {
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set current [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq $out_port} {
                return [list port $bterm $current]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $iterm $current]
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend frontier [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}
set chains [dict create]
set chain_of [dict create]
for {set index 0} {$index < $scan_chains} {incr index} {
    set members {}
    set net [port_net "$scan_in_port\[$index\]"]
    while {1} {
        set next [next_in_chain $net "$scan_out_port\[$index\]"]
        if {$next eq ""} {
            flow_fail "chain $index breaks after [llength $members] flops"
        }
        lassign $next kind item -
        if {$kind eq "port"} {
            break
        }
        set flop [$item getInst]
        lappend members $flop
        dict set chain_of [$flop getName] $index
        set net [[$flop findITerm QN] getNet]
    }
    dict set chains $index $members
    puts "scan: chain $index traced, [llength $members] flops"
}
set clock_chains {}
set total [llength $new_registers]
dict for {index members} $chains {
    if {[clock_domain [lindex $members 0]] eq "clk/rise"} {
        lappend clock_chains $index
        incr total [llength $members]
    }
}
set base [expr {$total / [llength $clock_chains]}]
set extra [expr {$total % [llength $clock_chains]}]
set room [dict create]
foreach index [lsort -command {apply {{a b} {expr {[llength [dict get $::chains $b]] - [llength [dict get $::chains $a]]}}}} $clock_chains] {
    set target [expr {$base + ($extra > 0 ? 1 : 0)}]
    incr extra -1
    dict set room $index [expr {$target - [llength [dict get $chains $index]]}]
    if {[dict get $room $index] < 0} {
        flow_fail "chain $index already holds more than $target flops"
    }
}
set pairs {}
foreach entry $new_registers {
    set inst [lindex $entry 0]
    lassign [center $inst] x y
    foreach index $clock_chains {
        set best ""
        set best_distance 0
        foreach member [dict get $chains $index] {
            lassign [center $member] u v
            set distance [expr {abs($u - $x) + abs($v - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $member
                set best_distance $distance
            }
        }
        lappend pairs [list $best_distance $inst $index $best]
    }
}
set joined [dict create]
set longest_link 0
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance inst index after
    if {[dict exists $joined [$inst getName]] || [dict get $room $index] <= 0} {
        continue
    }
    set next [next_in_chain [[$after findITerm QN] getNet] "$scan_out_port\[$index\]"]
    lassign $next kind item net
    $item disconnect
    [$inst findITerm SI] connect $net
    $item connect [[$inst findITerm QN] getNet]
    dict set touched [$net getName] 1
    dict set touched [[$inst findITerm QN] getNet] 1
    dict set joined [$inst getName] $index
    dict incr room $index -1
    set longest_link [expr {max($longest_link, $distance)}]
}
if {[dict size $joined] != [llength $new_registers]} {
    flow_fail "[expr {[llength $new_registers] - [dict size $joined]}] new registers found no chain"
}
set report [open $build_dir/reports/scan_chains.rpt w]
puts $report "chain length added"
dict for {index members} $chains {
    set added 0
    dict for {name chain} $joined {
        if {$chain == $index} {
            incr added
        }
    }
    puts $report "$index [expr {[llength $members] + $added}] $added"
    puts [format "scan: chain %2d %5d flops, %3d new" $index [expr {[llength $members] + $added}] $added]
}
close $report
puts [format "scan: %d new registers stitched, the longest link %.1f um from its neighbour" [dict size $joined] [microns $longest_link]]

# The nets whose pins the patch changed, for the routing stage, which takes their wires off
set channel [open $build_dir/touched_nets.txt w]
set touched_count 0
foreach name [lsort [dict keys $touched]] {
    if {[[block] findNet $name] ne "NULL"} {
        puts $channel $name
        incr touched_count
    }
}
close $channel
puts "eco: $touched_count nets with pins that the patch changed"

global_connect
global_route -end_incremental

# Timing repair
# Only the new cells change: the released cells are held against sizing and removal, the clock tree included,
# and setup repair may size and buffer but moves nothing. The functional mode is repaired here at both corners,
# and the shift mode in a session of its own, since constraints read in one session add up.
set_wire_rc -clock -layer $clock_wire_layer
read_constraints_with_tree -global_routing
report_corner_summary eco_function "functional mode, global routes, before repair"
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $build_dir/reports/eco_function.before_repair.rpt
hold_released_cells $released
global_route -start_incremental
hold_released 1
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again -max_buffer_percent $hold_buffer_percent
detailed_placement
hold_released 0
check_released_places "placement 2"
global_connect
global_route -end_incremental
release_cells
read_constraints_with_tree -global_routing
report_corner_summary eco_function "functional mode, global routes, after repair"
report_timing_summary eco_function "propagated clocks, global routes"
save_stage eco_function

