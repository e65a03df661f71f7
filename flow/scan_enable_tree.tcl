# The scan_en tree as the layout holds it
# The walk starts at the scan_en port and goes through every buffer and inverter that a net of the tree drives,
# whatever made them. Each net of the tree comes back as {net polarity}, polarity 1 behind an odd number of
# inverters, in the order of the walk.
proc scan_enable_nets {} {
    set nets {}
    set seen [dict create]
    set frontier [list [list [port_net $::scan_enable_port] 0]]
    while {[llength $frontier] > 0} {
        lassign [lindex $frontier 0] net polarity
        set frontier [lrange $frontier 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        lappend nets [list $net $polarity]
        foreach iterm [input_pins $net] {
            set flip [tree_cell_flip [$iterm getInst]]
            if {$flip < 0} {
                continue
            }
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend frontier [list [$output getNet] [expr {$polarity ^ $flip}]]
            }
        }
    }
    return $nets
}

# 0 for a buffer, 1 for an inverter, -1 for any other cell
proc tree_cell_flip {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
        return 0
    }
    if {[regexp {^INV} $master]} {
        return 1
    }
    return -1
}

proc input_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# The pins of a net that take scan_en itself, the scan flops' and clock gates' SE, rather than a cell of the tree
proc leaf_pins {net} {
    return [lmap iterm [input_pins $net] {
        if {[tree_cell_flip [$iterm getInst]] >= 0} continue
        set iterm
    }]
}

# One line on the tree, and the nets that drive more pins than the fanout setting
proc scan_enable_summary {label} {
    set nets [scan_enable_nets]
    set over {}
    set cells 0
    set leaves 0
    set excess 0
    foreach entry $nets {
        set net [lindex $entry 0]
        set count [llength [input_pins $net]]
        incr cells [expr {$count - [llength [leaf_pins $net]]}]
        if {[llength [leaf_pins $net]] > 0} {
            incr leaves
        }
        if {$count > $::scan_enable_fanout} {
            lappend over [list [$net getName] $count]
            incr excess [expr {$count - $::scan_enable_fanout}]
        }
    }
    puts "scan: $label: the scan_en tree has [llength $nets] nets, $leaves of them driving SE pins, and $cells buffers\
 and inverters; [llength $over] nets drive more than $::scan_enable_fanout pins, $excess pins over in all"
    return $over
}
