# Power of mcr over one window of the workload, on the routed netlist with extracted parasitics

proc cannot {message} {
    puts "window power: cannot measure: $message"
    exit 2
}

foreach name {POWER_LIBERTY POWER_NETLIST POWER_DESIGN POWER_SDC POWER_SPEF POWER_ACTIVITY POWER_SCOPE POWER_MACROS
              POWER_CLOCK} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        cannot "$name is not set"
    }
}
foreach name {POWER_NETLIST POWER_SDC POWER_SPEF POWER_ACTIVITY} {
    if {![file readable $::env($name)]} {
        cannot "$name names no readable file"
    }
}

# Design
if {[catch {
    foreach library $::env(POWER_LIBERTY) {
        read_liberty $library
    }
    read_verilog $::env(POWER_NETLIST)
    link_design $::env(POWER_DESIGN)
    read_sdc $::env(POWER_SDC)
    read_spef $::env(POWER_SPEF)
} message]} {
    cannot $message
}

# The clock tree is routed, so the gates and buffers see the tree's own slews.
set_propagated_clock [all_clocks]

# Period
set clock [get_clocks -quiet $::env(POWER_CLOCK)]
if {[llength $clock] != 1} {
    cannot "no clock $::env(POWER_CLOCK) in the constraints"
}
set period_ps [expr {[get_property $clock period] * [sta::unit_scale time] / 1e-12}]
puts [format "power clock_period_ps %.3f" $period_ps]
puts "power libraries [llength $::env(POWER_LIBERTY)]"

# Activity
if {[catch {read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)} message]} {
    cannot "activity: $message"
}
puts "power annotation begin"
report_activity_annotation
puts "power annotation end"

# Power by group
puts "power groups begin"
report_power -digits 6
puts "power groups end"

# Memories, each instance
set filter [join [lmap master $::env(POWER_MACROS) { string cat "ref_name == " $master }] " || "]
set macros [get_cells -quiet -filter $filter *]
if {[llength $macros] == 0} {
    cannot "no instance of $::env(POWER_MACROS)"
}
puts "power macros [llength $macros]"
puts "power macros begin"
report_power -instances $macros -digits 6
puts "power macros end"
