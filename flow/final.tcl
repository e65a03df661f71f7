# Final database of mcr: fill, checks, DEF and netlist, then timing on extracted parasitics
source [file join [file dirname [info script]] common.tcl]
open_stage eco both

# Fill
filler_placement $fill_masters
global_connect
if {[catch {check_placement -verbose -report_file_name $build_dir/reports/final.placement.rpt} message]} {
    flow_fail "illegal placement: $message"
}
check_macros
check_supplies
check_routing final
check_scan_enable_fanout final

# Database, DEF and netlist
# They are written before extraction, which drops the router's patches.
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

# Extraction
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
