# The patch's places and the nets near them, for the ECO's routing and repair stages

# Places of the patch: the new cells, and the released cells that the patch removed
proc patch_places {released} {
    set places {}
    set new_count 0
    foreach inst [[block] getInsts] {
        if {![dict exists $released [$inst getName]]} {
            lappend places [center $inst]
            incr new_count
        }
    }
    set removed_count 0
    dict for {name entry} $released {
        if {[[block] findInst $name] eq "NULL"} {
            lappend places [lindex $entry 1]
            incr removed_count
        }
    }
    puts "patch: $new_count new and $removed_count removed cells"
    return $places
}

# The places in squares of 5 um, so that each net looks only at the squares that its pins' box reaches
set ::square 5000
proc make_squares {places} {
    set ::squares [dict create]
    foreach place $places {
        lassign $place x y
        dict lappend ::squares [list [expr {$x / $::square}] [expr {$y / $::square}]] $place
    }
}

# Whether a box comes within distance um of a place of the patch
proc near_patch {distance x0 y0 x1 y1} {
    global square squares
    set reach [expr {round($distance * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    for {set i [expr {($x0 - $reach) / $square}]} {$i <= ($x1 + $reach) / $square} {incr i} {
        for {set j [expr {($y0 - $reach) / $square}]} {$j <= ($y1 + $reach) / $square} {incr j} {
            if {![dict exists $squares [list $i $j]]} {
                continue
            }
            foreach place [dict get $squares [list $i $j]] {
                lassign $place x y
                if {$x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 - $reach && $y <= $y1 + $reach} {
                    return 1
                }
            }
        }
    }
    return 0
}

# The box of a net's pins, or an empty list
proc pins_box {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    if {[llength $boxes] == 0} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] \
                 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
                 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] \
                 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
}

# Released nets with wires whose pins lie farther than distance um from the patch: those keep their wires
proc far_nets {released distance} {
    set far {}
    foreach net [[block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set box [pins_box $net]
        if {[llength $box] == 0 || [near_patch $distance {*}$box]} {
            continue
        }
        set released_only 1
        foreach iterm [$net getITerms] {
            if {![dict exists $released [[$iterm getInst] getName]]} {
                set released_only 0
            }
        }
        if {$released_only} {
            lappend far [$net getName]
        }
    }
    return $far
}
