# Shift-mode timing of a final database, and of scan_en as the tester switches it between shift and capture
# The shift constraints hold scan_en at 1, so no path runs through the tree there. Here scan_en is let go and
# given the tester's budget of every shift-mode input (30% of the 10 ns cycle), so that the tree's paths to the
# SE pins are timed: setup at the slow corner, hold at both.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
read_corner_libraries
set database [expr {[info exists ::env(FLOW_TIMING_DB)] ? $::env(FLOW_TIMING_DB) : "$build_dir/final.odb"}]
set parasitics [expr {[info exists ::env(FLOW_TIMING_SPEF)] ? $::env(FLOW_TIMING_SPEF) : "$build_dir/final.spef"}]
read_db $database
load_wire_models
set_dont_use $dont_use_cells
read_constraints $shift_sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
}
set ::clock_tree_built 1
read_constraints $shift_sdc
scan_enable_summary [file tail [file dirname $database]]/[file tail $database]
report_corner_summary shift "shift mode, extracted parasitics"
set hold [worst_slack -min -corner fast]

# scan_en switching
unset_case_analysis [get_ports $scan_enable_port]
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3000 [get_ports $scan_enable_port]
set_input_delay {*}$core -min 0 [get_ports $scan_enable_port]
set results {}
foreach {delay corner} {max slow min slow min fast} {
    set paths [find_timing_paths -from [get_ports $scan_enable_port] -path_delay $delay -corner $corner]
    if {[llength $paths] == 0} {
        flow_fail "no $delay path from $scan_enable_port at the $corner corner"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    dict set results $delay,$corner $slack
    puts [format "timing: scan_en to SE, %s delay at the %s corner: slack %.1f ps at %s" \
        [expr {$delay eq "max" ? "setup" : "hold"}] $corner $slack [get_full_name [get_property $path endpoint]]]
}
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/scan_enable.electrical.rpt
set electrical [open $build_dir/reports/scan_enable.electrical.rpt]
set violations [regexp -all -line {VIOLATED} [read $electrical]]
close $electrical
puts "electrical: $violations slew and load violations with scan_en switching"

# Verdict
set faults {}
if {$hold < $hold_margin} {
    lappend faults [format "shift-mode hold %.2f ps at the fast corner, under %s ps" $hold $hold_margin]
}
if {[dict get $results max,slow] < 0} {
    lappend faults "scan_en setup missed"
}
foreach corner {slow fast} {
    if {[dict get $results min,$corner] < $hold_margin} {
        lappend faults [format "scan_en hold %.2f ps at the %s corner, under %s ps" [dict get $results min,$corner] $corner $hold_margin]
    }
}
if {$violations > 0} {
    lappend faults "$violations slew and load violations with scan_en switching"
}
if {[llength $faults] > 0} {
    flow_fail [join $faults "; "]
}
puts "timing: shift mode and scan_en switching met"
