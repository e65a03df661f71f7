# First global placement of mcr, timing-driven, with scan flops in and chains still open
source [file join [file dirname [info script]] common.tcl]
open_stage scan_swap
read_constraints
load_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Anchors
# The four branches of a strip see the same banks, and every arbiter the same eight branches,
# so wire length alone does not tell the placer which segment or channel each belongs in: a first run put
# most of branch 7's registers, its egress register among them, in the north strip, and every arbiter
# above the middle banks. Regions cannot hold them, because the tool closes each region to all cells outside
# its group, the unnamed logic and the repair buffers of the unit included. Instead the registers that
# belong at a fixed place are set there and held while the placer runs: each port register beside its
# pin (egress registers at their branch's segment of the edge, ingress registers at the west edge), and
# each bank's arbiter registers and clock gate in its pin channel, level with the bank's control pins.
# They are released afterwards, and detailed placement legalizes them.
set core [[block] getCoreArea]
set anchored {}

proc anchor {inst x y} {
    set core [[block] getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::anchored $inst
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Register behind a port through buffers and inverters only, or nothing
proc port_register {bterm} {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "OUTPUT"} {
        for {set depth 0} {$depth < 4} {incr depth} {
            set driver [net_driver $net]
            if {$driver eq ""} {
                return ""
            }
            if {[is_register $driver]} {
                return $driver
            }
            if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
                return ""
            }
            set net [[$driver findITerm A] getNet]
        }
        return ""
    }
    for {set depth 0} {$depth < 4} {incr depth} {
        set loads [$net getITerms]
        if {[llength $loads] != 1} {
            return ""
        }
        set load [[lindex $loads 0] getInst]
        if {[is_register $load] && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
            return $load
        }
        if {![regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
            return ""
        }
        set net [[$load findITerm Y] getNet]
    }
    return ""
}

set ports 0
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports
        || [string match scan_* [$bterm getName]]} {
        continue
    }
    set register [port_register $bterm]
    if {$register eq "" || [lsearch -exact $anchored $register] >= 0} {
        continue
    }
    set box [$bterm getBBox]
    anchor $register [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    incr ports
}

set banks [macros_of $bank_master]
set arbiters 0
foreach bank $banks {
    regexp {^(.*\])\.} [string map {\\ {}} [$bank getName]] -> slice
    set box [$bank getBBox]
    set pins_east [expr {[$bank getOrient] eq "MY"}]
    set x [expr {$pins_east ? [$box xMax] + [dbu $bank_halo_x] : [$box xMin] - [dbu $bank_halo_x] - [dbu 1.5]}]
    set y [expr {[$box yMax] - [dbu 5.0]}]
    foreach inst [[block] getInsts] {
        if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] && ![$inst isFixed]
            && [string first "$slice." [string map {\\ {}} [$inst getName]]] == 0} {
            anchor $inst $x $y
            incr arbiters
        }
    }
}
puts "placement: $ports port registers and $arbiters arbiter registers and clock gates anchored"

# West units
# Wire length alone spreads the free map and the reclaimer, two thirds of all registers, over the north
# strip, which the branches and crossbar need. Each unit therefore gets a band of rows west of the bank
# row, below the configuration corner, in the order of the settings and as tall as its share of the
# registers. Within its band the registers keep the order of a quick placement that does not spread the
# cells. They are held there while the placer runs, and the logic follows them.
global_placement -skip_nesterov_place
set units [dict create]
foreach inst [[block] getInsts] {
    if {[lsearch -exact $anchored $inst] >= 0 || ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
        continue
    }
    set plain [string map {\\ {}} [$inst getName]]
    foreach unit $west_units {
        if {[string first "$unit." $plain] == 0 || [string first "${unit}_gate." $plain] == 0} {
            dict lappend units $unit [list $inst [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
            break
        }
    }
}
set count 0
dict for {unit members} $units {
    incr count [llength $members]
}
set west_x0 [expr {[$core xMin] + [dbu $site_width] * 10}]
set west_x1 [expr {[[[lindex $banks 0] getBBox] xMin] - [dbu $bank_halo_x] - [dbu $site_width] * 40}]
set west_rows [expr {([$core yMax] - [dbu $config_corner_height] - [$core yMin]) / [dbu $row_height]}]
set top_row $west_rows
foreach unit $west_units {
    if {![dict exists $units $unit]} {
        flow_fail "no register of the west unit $unit"
    }
    set members [lsort -integer -decreasing -index 2 [dict get $units $unit]]
    set rows [expr {max(1, round(double($west_rows) * [llength $members] / $count))}]
    set first [expr {$unit eq [lindex $west_units end] ? 0 : max(0, $top_row - $rows)}]
    set rows [expr {$top_row - $first}]
    for {set row 0} {$row < $rows} {incr row} {
        set line [lsort -integer -index 1 [lrange $members [expr {$row * [llength $members] / $rows}] \
            [expr {($row + 1) * [llength $members] / $rows - 1}]]]
        set step [expr {($west_x1 - $west_x0) / max(1, [llength $line])}]
        set slot 0
        foreach member $line {
            set x [expr {$west_x0 + ($slot * $step) / [dbu $site_width] * [dbu $site_width]}]
            anchor [lindex $member 0] $x [expr {[$core yMin] + ($top_row - 1 - $row) * [dbu $row_height]}]
            incr slot
        }
    }
    puts [format "placement: %s holds rows %d to %d west of the bank row" $unit $first [expr {$top_row - 1}]]
    set top_row $first
}
puts "placement: $count registers and clock gates of the west units laid out west of the bank row"

global_placement -timing_driven -density $place_density
foreach inst $anchored {
    $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
report_design_area
report_timing_summary place_global
save_stage place_global
