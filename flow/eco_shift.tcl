# Shift-mode hold of the release 1.1 ECO: the new scan links and any shift path the patch touched
source [file join [file dirname [info script]] eco_common.tcl]
open_eco_stage eco_function
set released [read_released]
read_constraints_with_tree -global_routing $shift_sdc
report_corner_summary eco_shift "shift mode, global routes, before repair"
hold_released_cells $released
global_route -start_incremental
hold_released 1
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again -max_buffer_percent $hold_buffer_percent
detailed_placement
hold_released 0
check_released_places "placement 1"
global_connect
global_route -end_incremental
release_cells
report_corner_summary eco_shift "shift mode, global routes, after repair"
save_stage eco_shift
