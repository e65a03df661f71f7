# Which step of the repair behind the clock tree broke up the scan_en tree
# Replays the steps of cts_repair.tcl on the clock tree stage's database, as release 1.0's flow runs them, and
# counts the tree after each. Nothing is saved.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
open_stage cts both
load_wire_models
set_wire_rc -clock -layer $clock_wire_layer
read_constraints_with_tree -placement
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
hold_port_buffers
scan_enable_summary "cts.odb as saved"

set_dont_touch [clock_tree_cells]
repair_design -case_ports -slew_margin $slew_margin -cap_margin $slew_margin
scan_enable_summary "after repair_design -case_ports"

repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
set over [scan_enable_summary "after repair_timing -setup"]
foreach entry [lrange [lsort -integer -decreasing -index 1 $over] 0 9] {
    lassign $entry name count
    set net [[block] findNet $name]
    set driver [net_driver_inst $net]
    puts "scan: $name drives $count pins, driven by [$driver getName] ([[$driver getMaster] getName])"
}

detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
scan_enable_summary "after repair_timing -hold"
