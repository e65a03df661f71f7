# Power grid of mcr
source [file join [file dirname [info script]] common.tcl]
open_stage floorplan

# Nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M8 and M9 mesh carries power only, and its M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set strap [set strap_[string tolower $layer]]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Macro grids
# The banks and queues have their supply rails on M4 and block M1 to M4, so the core grid's M5 straps
# cross them. Each macro gets its own grid, which puts vias from those straps down onto its rails.
#
# A queue is 6.08 um wide, so one core M5 strap of each net crosses it, and that strap alone fed its 1 mW:
# the queues in the corners dropped 51 mV, against 3 mV on average (run 12). Their grid adds M5 straps of its
# own at a fifth of the core pitch, joined to the core's M6 straps above.
foreach master [list $bank_master $queue_master] {
    define_pdn_grid -name macro_$master -macro -cells $master -voltage_domains CORE \
        -halo [list $bank_halo_x $bank_halo_y $bank_halo_x $bank_halo_y]
    add_pdn_connect -grid macro_$master -layers {M4 M5}
}
#
# The corner queues still dropped 14 mV on their own path from the mesh, most of it in the one M7 strap of
# each net that crosses a queue (run 13). So their grid also has M6 and M7 straps of its own, joined to the
# core's M8 straps above.
foreach layer {M5 M6 M7} {
    set strap [set strap_queue_[string tolower $layer]]
    add_pdn_stripe -grid macro_$queue_master -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid macro_$queue_master -layers {M5 M6}
add_pdn_connect -grid macro_$queue_master -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid macro_$queue_master -layers {M7 M8}

pdngen -failed_via_report $build_dir/reports/pdn.failed_vias.rpt

# Checks
# A grid that leaves a shape or a macro rail unconnected stops here.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $build_dir/reports/pdn.$net.rpt} message]} {
        flow_fail "power grid of $net is not connected: $message"
    }
}
check_supplies
puts "grid: VDD and VSS pass check_power_grid"

save_stage pdn
