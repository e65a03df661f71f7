# Core-clock insertion delay and skew of mcr at one corner, from the routed netlist and its extracted
# parasitics, across every flop and SRAM clock pin, and the fabric clock's insertion delay beside it.
# Exits 1 above a limit and 2 when it cannot measure.
# Inputs come from the environment: FIGURES_NETLIST, FIGURES_SPEF, FIGURES_SDC, FIGURES_SETTINGS, and
# FIGURES_CORNER (slow or fast, slow when unset).

proc cannot {message} {
    puts "clock figures: cannot measure: $message"
    exit 2
}

foreach name {FIGURES_NETLIST FIGURES_SPEF FIGURES_SDC FIGURES_SETTINGS} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        cannot "$name names no readable file"
    }
}
set corner slow
if {[info exists ::env(FIGURES_CORNER)]} {
    set corner $::env(FIGURES_CORNER)
}
if {$corner ni {slow fast}} {
    cannot "FIGURES_CORNER must be slow or fast, not $corner"
}
if {[catch {
    source $::env(FIGURES_SETTINGS)
    foreach library [set ${corner}_libs] {
        read_liberty $library
    }
    read_verilog $::env(FIGURES_NETLIST)
    link_design $design
    read_sdc $::env(FIGURES_SDC)
    read_spef $::env(FIGURES_SPEF)
} message]} {
    cannot $message
}

# Insertion delay is the tree's own, so the on-chip variation derates of the constraints are taken off.
set_propagated_clock [all_clocks]
unset_timing_derate

# Sinks
# Every register and SRAM clock pin that clk reaches. Clock gates are part of the tree, not sinks.
proc clock_latencies {{clock_name clk}} {
    global bank_master queue_master
    set macros [get_cells -quiet -filter "ref_name == $bank_master || ref_name == $queue_master" *]
    set pins [concat [all_registers -edge_triggered -clock_pins] \
        [get_pins -quiet -of_objects $macros -filter "direction == input"]]
    set latencies {}
    set sram_pins 0
    set seen [dict create]
    foreach pin $pins {
        if {![get_property $pin is_clock] || [dict exists $seen [get_full_name $pin]]} {
            continue
        }
        dict set seen [get_full_name $pin] 1
        set names [lmap clock [get_property $pin clocks] { get_name $clock }]
        set cell [get_property [$pin instance] ref_name]
        if {$clock_name ni $names || [string match ICG* $cell]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "no clock arrival at [get_full_name $pin]"
        }
        lappend latencies [list [get_full_name $pin] $arrival]
        if {$cell in [list $bank_master $queue_master]} {
            incr sram_pins
        }
    }
    set expected 0
    if {$clock_name eq "clk"} {
        set expected [expr {[llength [get_cells -quiet -filter "ref_name == $bank_master" *]]
            + 2 * [llength [get_cells -quiet -filter "ref_name == $queue_master" *]]}]
    }
    if {[llength $latencies] == 0 || $sram_pins != $expected} {
        error "found [llength $latencies] clock pins of $clock_name, $sram_pins of them on SRAMs where $expected are expected"
    }
    return [list $latencies $sram_pins]
}
if {[catch {clock_latencies} result]} {
    cannot $result
}
lassign $result latencies sram_pins

set sorted [lsort -real -index 1 $latencies]
lassign [lindex $sorted 0] early_pin early
lassign [lindex $sorted end] late_pin late
set skew [expr {$late - $early}]
puts [format "clock figures: %d clock pins of clk, %d of them on SRAMs, %s corner, extracted parasitics, no derates" \
    [llength $latencies] $sram_pins $corner]
puts [format "clock figures: insertion delay %.1f ps at %s (limit %s ps)" $late $late_pin $clock_insertion_limit]
puts [format "clock figures: skew %.1f ps, earliest %.1f ps at %s (limit %s ps)" $skew $early $early_pin $clock_skew_limit]

# The fabric clock has no limit of its own, but the tile balances it too.
if {[catch {clock_latencies hclk} result]} {
    cannot $result
}
set fabric_sorted [lsort -real -index 1 [lindex $result 0]]
puts [format "clock figures: hclk %d clock pins, insertion delay %.1f ps, earliest %.1f ps" [llength $fabric_sorted] \
    [lindex $fabric_sorted end 1] [lindex $fabric_sorted 0 1]]

set failed 0
if {$late > $clock_insertion_limit} {
    puts "FAIL insertion_delay: [format %.1f $late] ps, over $clock_insertion_limit ps"
    set failed 1
}
if {$skew > $clock_skew_limit} {
    puts "FAIL skew: [format %.1f $skew] ps, over $clock_skew_limit ps"
    set failed 1
}
if {!$failed} {
    puts "PASS clock tree: $corner corner, insertion [format %.1f $late] ps, skew [format %.1f $skew] ps"
}
exit $failed
