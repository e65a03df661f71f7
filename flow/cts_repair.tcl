# Timing and hold repair of mcr behind the clock tree, at the slow and fast corners
source [file join [file dirname [info script]] common.tcl]
open_stage cts both
load_wire_models
set_wire_rc -clock -layer $clock_wire_layer
read_constraints_with_tree -placement
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
hold_port_buffers

report_corner_summary cts_repair "before repair"

# Setup
# The margin is for the wires still to come. The clock tree stays as the balancing left it. scan_en and
# scan_mode are under case analysis, and -case_ports repairs their trees too, which the clock gates' move to
# the taps stretched.
set_dont_touch [clock_tree_cells]
repair_design -case_ports -slew_margin $slew_margin -cap_margin $slew_margin
repair_scan_enable_slew 0 -placement
hold_scan_enable_tree 1
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
detailed_placement
estimate_parasitics -placement
report_corner_summary cts_repair "after setup repair"

# Hold
# Most misses are at the SRAM inputs, which need 50 ps at every corner. Every cell that this step adds is
# listed for the hold-buffer share.
set before [dict create]
foreach inst [[block] getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set hold_cells [open $build_dir/reports/hold_cells.txt w]
set added 0
foreach inst [[block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
        puts $hold_cells "[$inst getName] [[$inst getMaster] getName]"
        incr added
    }
}
close $hold_cells
puts "timing: hold repair added $added cells"
hold_scan_enable_tree 0

# Legalize
global_connect
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $build_dir/reports/cts_repair.placement.rpt} message]} {
    flow_fail "illegal placement: $message"
}
check_supplies
unset_dont_touch [clock_tree_cells]
check_scan_enable_fanout cts_repair

estimate_parasitics -placement
report_design_area
report_corner_summary cts_repair "placement parasitics"
report_timing_summary cts_repair "propagated clocks"
save_stage cts_repair
