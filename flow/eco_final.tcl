# Fill, checks and the final database of the release 1.1 ECO
source [file join [file dirname [info script]] eco_common.tcl]
open_eco_stage eco_repair
set released [read_released]

# Fill and checks
filler_placement $fill_masters
global_connect
if {[catch {check_placement -verbose -report_file_name $build_dir/reports/final.placement.rpt} message]} {
    flow_fail "illegal placement: $message"
}
check_macros
check_supplies

# What the patch changed
# Released cells by name: removed, resized, moved. A released cell that moved stops the stage.
set added 0
set resized {}
set moved {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[regexp {^(FILLER|DECAP|TAP)} [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $released $name]} {
        incr added
        continue
    }
    lassign [dict get $released $name] master place
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized $name
    }
    if {[center $inst] ne $place} {
        lappend moved $name
    }
}
set gone {}
dict for {name entry} $released {
    if {[[block] findInst $name] eq "NULL" && ![regexp {^(FILLER|DECAP|TAP)} [lindex $entry 0]]} {
        lappend gone $name
    }
}
set report [open $build_dir/reports/eco_changes.rpt w]
puts $report "added $added"
puts $report "removed [llength $gone]"
puts $report "resized [llength $resized]"
puts $report "moved [llength $moved]"
foreach name $gone {
    puts $report "removed $name"
}
foreach name $resized {
    puts $report "resized $name"
}
foreach name $moved {
    puts $report "moved $name"
}
close $report
puts "placement: the ECO added $added cells and removed [llength $gone]; [llength $resized] released cells resized, [llength $moved] moved"
if {[llength $moved] > 0} {
    flow_fail "released cells moved: [lrange $moved 0 4]"
}

# Database, DEF and netlist, written before extraction, which drops the router's patches
save_stage final
set fill_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[matches_any [$master getName] $fill_masters]} {
            lappend fill_cells [$master getName]
        }
    }
}
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $build_dir/final.v

# Extraction and timing
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_constraints
report_design_area
report_corner_summary final "extracted parasitics"
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/final.electrical.rpt
set electrical [open $build_dir/reports/final.electrical.rpt]
set violations [regexp -all -line {VIOLATED} [read $electrical]]
close $electrical
puts "electrical: $violations slew and load violations at either corner, listed in final.electrical.rpt"
report_timing_summary final "propagated clocks, extracted parasitics"
