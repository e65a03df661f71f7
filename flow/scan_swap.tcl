# Scan flops for mcr: every DFFHQN (and DFFLQN) becomes its SDFH (SDFL) twin under the same name
source [file join [file dirname [info script]] common.tcl]
open_stage pdn
read_constraints

set scan_enable [port_net $scan_enable_port]
set area_before 0.0
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set area_before [expr {$area_before + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
}

# Swap
# odb cannot swap masters whose pins differ, so each flop is rebuilt under its own name, which keeps the
# register names that equivalence pairs. SE joins scan_en now and SI stays open until the chains are
# stitched after global placement.
set swapped 0
set exempt {}
set domains [dict create]
foreach inst [[block] getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    if {[matches_any $name $non_scan_patterns]} {
        lappend exempt $name
        continue
    }
    set domain [clock_domain $inst]
    if {$domain eq ""} {
        flow_fail "cannot trace the clock of $name"
    }
    dict incr domains $domain
    set pins {}
    foreach pin {CLK D QN} {
        lappend pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create [block] [[ord::get_db] findMaster $twin] $name]
    foreach {pin net} $pins {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Clock gates
# Synthesis ties SE low on the clock gates that it infers, for the stitching to join to scan_en, so that
# they pass every shift clock. The gates of the RTL's own wrappers take scan_mode and stay as they are.
set gates 0
foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable_pin [$inst findITerm SE]
    set net [$enable_pin getNet]
    if {$net eq "NULL"} {
        $enable_pin connect $scan_enable
        incr gates
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            $enable_pin disconnect
            $enable_pin connect $scan_enable
            incr gates
            if {[llength [$net getITerms]] == 1} {
                odb::dbInst_destroy [$iterm getInst]
                odb::dbNet_destroy $net
            }
            break
        }
    }
}

# Registers left without scan
set plain {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL)} $master] || [lsearch -exact $exempt [$inst getName]] >= 0} {
        continue
    }
    if {[matches_any [$inst getName] $non_scan_patterns]} {
        lappend exempt [$inst getName]
    } else {
        lappend plain "[$inst getName] ($master)"
    }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies
check_endpoints

set area_after 0.0
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set area_after [expr {$area_after + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
}
puts [format "scan swap: %d flops swapped, %d kept plain by name, %d other registers without scan" \
    $swapped [llength $exempt] [llength $plain]]
dict for {domain count} $domains {
    puts "scan swap: $count flops on $domain"
}
puts "scan swap: $gates inferred clock gates now take SE from $scan_enable_port"
puts [format "scan swap: standard cell area with taps %.1f to %.1f um2" $area_before $area_after]
foreach name $exempt {
    puts "scan swap: kept plain $name"
}
foreach entry $plain {
    puts "scan swap: no scan twin for $entry"
}

save_stage scan_swap
