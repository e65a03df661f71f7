# Hold repair of mcr in the scan shift mode, at the slow and fast corners
source [file join [file dirname [info script]] common.tcl]
open_stage cts_repair both
load_wire_models
set_wire_rc -clock -layer $clock_wire_layer
read_constraints_with_tree -placement $shift_sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
hold_port_buffers

# In shift mode both clocks run from one tester clock, so the functional crossings between them are timed for
# hold. Among them are hresetn into the core's fabric reset synchronizer, rst_n into the reset synchronizer's
# set, and the last flop of the fabric chain into its scan_out against the core clock.
report_corner_summary shift_hold "shift mode, before repair"
set_dont_touch [clock_tree_cells]
hold_scan_enable_tree 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
hold_scan_enable_tree 0
unset_dont_touch [clock_tree_cells]

# Port paths
# Paths from scan_in, rst_n and hresetn start at the mean clock arrival and end at registers clocked up to
# half the tree later. Hold repair leaves removal at the reset synchronizer's set, which missed by 58 ps at
# SS, so the first loads of these ports are padded to port_hold_margin. The routed database gets the same
# treatment on extracted parasitics in the ECO stage.
set padded [pad_port_loads $port_hold_ports $port_hold_margin hold_port_ -placement]
puts "timing: $padded buffers in front of the first loads of $port_hold_ports"

global_connect
detailed_placement
if {[catch {check_placement -verbose -report_file_name $build_dir/reports/shift_hold.placement.rpt} message]} {
    flow_fail "illegal placement: $message"
}
check_supplies
check_scan_enable_fanout shift_hold
estimate_parasitics -placement
report_corner_summary shift_hold "shift mode, placement parasitics"
save_stage shift_hold
