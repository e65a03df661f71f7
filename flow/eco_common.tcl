# Steps that the ECO's stages share
source [file join [file dirname [info script]] common.tcl]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The released cells with their masters, places and placement status, as the patch stage found them
proc read_released {} {
    set released [dict create]
    set channel [open $::build_dir/released.tsv]
    foreach line [split [read -nonewline $channel] \n] {
        lassign [split $line \t] name master x y status
        dict set released $name [list $master [list $x $y] $status]
    }
    close $channel
    return $released
}

proc write_released {released} {
    set channel [open $::build_dir/released.tsv w]
    dict for {name entry} $released {
        lassign $entry master place status
        puts $channel [join [list $name $master {*}$place $status] \t]
    }
    close $channel
}

# Every released cell is held where it stands around a legalization, so that only new cells move
proc hold_released {hold} {
    dict for {name entry} $::released {
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        $inst setPlacementStatus [expr {$hold ? "LOCKED" : [lindex $entry 2]}]
    }
}

# A database of an earlier ECO stage, with both corners
proc open_eco_stage {previous} {
    read_corner_libraries
    read_db $::build_dir/$previous.odb
    load_wire_models
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_wire_rc -clock -layer $::clock_wire_layer
}

# Released cells are held against sizing and removal during a repair, the clock tree included
proc hold_released_cells {released} {
    set new_names {}
    foreach inst [[block] getInsts] {
        if {![dict exists $released [$inst getName]]} {
            lappend new_names [$inst getName]
        }
    }
    set_dont_touch [get_cells *]
    if {[llength $new_names] > 0} {
        unset_dont_touch [get_cells $new_names]
    }
}

proc release_cells {} {
    unset_dont_touch [get_cells *]
    hold_port_buffers
}

# Released cells that stand elsewhere than in the released database; any stops the stage
proc check_released_places {step} {
    set moved {}
    dict for {name entry} $::released {
        set inst [[block] findInst $name]
        if {$inst ne "NULL" && [center $inst] ne [lindex $entry 1]} {
            lappend moved $name
        }
    }
    puts "placement: [llength $moved] released cells moved after $step"
    if {[llength $moved] > 0} {
        flow_fail "released cells moved after $step: [lrange $moved 0 4]"
    }
}
