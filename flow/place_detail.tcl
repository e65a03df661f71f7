# Legal placement of mcr with the chains stitched, its timing at the slow corner and its congestion
source [file join [file dirname [info script]] common.tcl]
open_stage scan_stitch
read_constraints
load_wire_models
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers
# Every switching port gets a buffer of its own beside its pin, so the outside load never lands on a
# register or a gate inside. Ports that synthesis or the scan stitching already buffered keep theirs,
# and the clock inputs are left to the tree.
proc buffered {net} {
    set pins [$net getITerms]
    return [expr {[llength $pins] == 1 && [regexp {^BUF} [[[[lindex $pins 0] getInst] getMaster] getName]]}]
}
set core [[block] getCoreArea]
set added 0
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports
        || [llength [$net getITerms]] == 0 || [buffered $net]} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_master -buffer_name port_buffer \
        -location [list [microns $x] [microns $y]]
    incr added
}
puts "placement: $added port buffers added"

# Repair and legalize
# The chain wires, the scan_en tree and the port buffers are new since global placement. scan_en and
# scan_mode are under case analysis, so -case_ports lets repair buffer scan_mode's fanout too.
estimate_parasitics -placement
repair_design -case_ports
repair_scan_enable_slew 0 -placement
detailed_placement
check_scan_enable_fanout place_detail
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $build_dir/reports/place_detail.placement.rpt} message]} {
    flow_fail "illegal placement: $message"
}
check_macros
check_supplies
puts "placement: legal"

# Timing
estimate_parasitics -placement
report_design_area
report_timing_summary place_detail

# Congestion
# A global route shows whether the channels and strips hold their wires. Its overflow is reported, not
# repaired, at this stage.
tee -variable routing [list global_route -allow_congestion -verbose \
    -congestion_report_file $build_dir/reports/place_detail.congestion.rpt]
if {![regexp -line {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $routing -> usage horizontal vertical overflow]} {
    flow_fail "no congestion table in the global route's report"
}
puts "congestion: global route uses $usage% of the tracks, overflow $overflow ($horizontal horizontal, $vertical vertical)"

# Netlist for equivalence, DEF for the early sign-off
write_verilog -remove_cells [list $tap_master] $build_dir/place_detail.v
save_stage place_detail
