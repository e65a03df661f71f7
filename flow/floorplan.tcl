# Floorplan of mcr: outline, bank row, descriptor queues, taps and pins
source [file join [file dirname [info script]] common.tcl]

# Netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_slow_libraries
read_verilog $synth_netlist
link_design $design
read_constraints

# Starting utilization
# Flops are counted at the area of their scan twins, since the swap comes right after this stage.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [[ord::get_db] findMaster $twin]
        set scan_area [expr {$scan_area + [microns [$twin_master getWidth]] * [microns [$twin_master getHeight]] - $area}]
    }
}
set needed [expr {($cell_area + $scan_area + $macro_area) / $target_utilization}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $scan_area + $macro_area) / $core_area}]
puts [format "utilization: %d cells of %.1f um2, scan twins add %.1f, macros %.1f, total %.1f um2" \
    $cell_count $cell_area $scan_area $macro_area [expr {$cell_area + $scan_area + $macro_area}]]
puts [format "utilization: %.1f um2 at %.0f%% needs a core of %.0f um2 (%.1f x %.1f at 3:2)" \
    [expr {$cell_area + $scan_area + $macro_area}] [expr {100 * $target_utilization}] $needed \
    [expr {sqrt(1.5 * $needed)}] [expr {sqrt($needed / 1.5)}]]
puts [format "utilization: core %.3f x %.3f = %.0f um2, starting utilization %.1f%%" \
    $core_width $core_height $core_area [expr {100 * $utilization}]]

# Outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: die %.3f x %.3f um (aspect %.3f), core %.3f x %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]

# Macro rows snap down to the M4 track pitch, on which the macros' pins lie
proc snap_down {value} {
    set pitch 0.048
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# Bank row
# The banks stand in one row across the middle, flush with the east edge of the core, as mirrored
# pairs. The MY bank of a pair has its pins on its east side and the R0 bank on its west side, so each pair
# shares one pin channel, and the pairs stand back to back with no gap.
#
# Channel width from channel density. Each bank has 267 signal pins on M4: 128 write data, 128 read data,
# 8 address, write enable, chip enable and clock, so a channel holds 534. Every read-data bit feeds all
# eight crossbar slices, four north and four south, so all 256 read nets of a channel leave through both
# mouths, and the 22 address, enable and clock nets leave through one of them: a density of 278 at the
# worse mouth. Write data needs no mouth tracks. Each bank's arbiter drives its 128 write-data pins from
# the new and held write buses, which are shared by all the banks, and bit i of every bank sits at the
# same height (mirroring keeps the pin order), so the buses cross the row on M6 over the banks and drop
# into each channel. Should the arbiters sit inside their channel, their read rows, requests and grants
# (48 nets a mouth) replace the 22 control nets, for 304.
# With M1 to M4 blocked over the banks, the channel's own vertical tracks per um are M3 27.8 (half of them
# left to the cells there), M5 20.8 less 7% under straps and M7 15.6 less 11%: 47.2 in all. 278 / 47.2 is
# 5.9 um, and 10% spare gives 6.5 um, rounded up to 140 M5 pitches: 6.72 um, or 317 tracks, which also
# holds the 304. M5 and M7 over the two banks add another 1,113 tracks, so the over-the-cell layers are
# margin that the channel does not count on. The halos leave 4.56 um of rows in each channel for the two
# banks' hold buffers (276 inputs, up to five BUFx2 each, 101 um2) and their arbiters.
set banks [macros_of $bank_master]
if {[llength $banks] != $bank_count || $bank_count % 2 != 0} {
    flow_fail "found [llength $banks] instances of $bank_master, the floorplan holds $bank_count in pairs"
}
set pair_count [expr {$bank_count / 2}]
set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_width [microns [$bank_master_db getWidth]]
set bank_height [microns [$bank_master_db getHeight]]
set row_width [expr {$bank_count * $bank_width + $pair_count * $channel_width}]
set row_x0 [expr {$core_x1 - $row_width}]
set row_y0 [snap_down [expr {$core_y0 + ($core_height - $bank_height) / 2}]]
set bank_x {}
for {set pair 0} {$pair < $pair_count} {incr pair} {
    set x [expr {$row_x0 + $pair * (2 * $bank_width + $channel_width)}]
    lappend bank_x $x MY [expr {$x + $bank_width + $channel_width}] R0
}
foreach bank $banks {x orientation} $bank_x {
    place_macro -macro_name [$bank getName] -location [list $x $row_y0] -orientation $orientation
}
set row_y0 [microns [[[lindex $banks 0] getBBox] yMin]]
set row_y1 [expr {$row_y0 + $bank_height}]
puts [format "bank row: x %.3f to %.3f, y %.3f to %.3f, channel %.2f um" $row_x0 $core_x1 $row_y0 $row_y1 $channel_width]

# Descriptor queues
# Each branch's queue sits at the east end of its segment, against the core edge of its strip, so the rows
# next to the bank row stay free for the crossbar. Its pins face west, so the branch control that reads
# it and the replicator's writes, which come from the west, stay inside the segment. With the queues at
# the west ends, a first run pulled the control of branches 3 and 7 into the next segment west.
set queues [macros_of $queue_master]
if {[llength $queues] != 8} {
    flow_fail "found [llength $queues] instances of $queue_master, the floorplan holds 8"
}
set queue_master_db [[ord::get_db] findMaster $queue_master]
set queue_width [microns [$queue_master_db getWidth]]
set queue_height [microns [$queue_master_db getHeight]]
set segment_width [expr {$row_width / 4}]
set branch 0
foreach queue $queues {
    set x [expr {$row_x0 + ($branch % 4 + 1) * $segment_width - $queue_width - $queue_halo}]
    set y [snap_down [expr {$branch < 4 ? $core_y1 - $queue_height : $core_y0}]]
    place_macro -macro_name [$queue getName] -location [list $x $y] -orientation R0
    incr branch
}
check_macros

# Keep-outs
# Hard placement blockages cover each macro and its halo, so no cell lands on a pin's access path.
foreach inst [concat $banks $queues] {
    set box [$inst getBBox]
    set halo_x [expr {[lsearch $banks $inst] >= 0 ? $bank_halo_x : $queue_halo}]
    set halo_y [expr {[lsearch $banks $inst] >= 0 ? $bank_halo_y : $queue_halo}]
    set x0 [expr {max([$box xMin] - [dbu $halo_x], [$core xMin])}]
    set y0 [expr {max([$box yMin] - [dbu $halo_y], [$core yMin])}]
    set x1 [expr {min([$box xMax] + [dbu $halo_x], [$core xMax])}]
    set y1 [expr {min([$box yMax] + [dbu $halo_y], [$core yMax])}]
    odb::dbBlockage_create [block] $x0 $y0 $x1 $y1 $inst
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $bank_halo_x -halo_width_y $bank_halo_y

# Leaf clock gates
# Each macro clock pin's gate stands just outside the macro's halo, as near the pin as the rows allow, sized for the
# pin's load and fixed there. The spot beside the halo holds the rows' end caps, so the gate takes the first free
# one in the pin's row going away from the macro, or in the rows nearest to it.
if {$clock_leaf_gates} {
    set taken {}
    foreach inst [[block] getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set row_boxes {}
    foreach row [[block] getRows] {
        set box [$row getBBox]
        lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
    }
    set gate_master [[ord::get_db] findMaster $clock_leaf_gate_master]
    set gate_width [$gate_master getWidth]
    set gate_height [$gate_master getHeight]
    set leaf_count 0
    foreach macro [concat $banks $queues] {
        set halo [dbu [expr {[lsearch $banks $macro] >= 0 ? $bank_halo_x : $queue_halo}]]
        set box [$macro getBBox]
        foreach pin {clk wclk rclk} {
            set iterm [$macro findITerm $pin]
            if {$iterm eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set gate ""
            if {$net ne "NULL"} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal]} {
                        set gate [$driver getInst]
                    }
                }
            }
            if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
                flow_fail "[$macro getName]/$pin is not driven by a leaf clock gate of its own"
            }
            $gate swapMaster $gate_master
            set pin_box [$iterm getBBox]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set west [expr {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]}]
            set site [dbu $site_width]
            set origin [$core xMin]
            if {$west} {
                set start [expr {$origin + (([$box xMin] - $halo - $gate_width - $origin) / $site) * $site}]
                set step [expr {-$site}]
            } else {
                set start [expr {$origin + (([$box xMax] + $halo - $origin + $site - 1) / $site) * $site}]
                set step $site
            }
            set pin_row [expr {$core_y0 + floor(([microns $pin_y] - $core_y0) / $row_height) * $row_height}]
            set found ""
            foreach offset {0 -1 1 -2 2 -3 3 -4 4} {
                set y0 [dbu [expr {$pin_row + $offset * $row_height}]]
                for {set shift 0} {$shift < 100 && $found eq ""} {incr shift} {
                    set x0 [expr {$start + $shift * $step}]
                    set x1 [expr {$x0 + $gate_width}]
                    set y1 [expr {$y0 + $gate_height}]
                    set orient ""
                    foreach row $row_boxes {
                        lassign $row u0 v0 u1 v1 row_orient
                        if {$v0 == $y0 && $u0 <= $x0 && $x1 <= $u1} {
                            set orient $row_orient
                        }
                    }
                    if {$orient eq ""} {
                        continue
                    }
                    set clear 1
                    foreach other $taken {
                        lassign $other u0 v0 u1 v1
                        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
                            set clear 0
                            break
                        }
                    }
                    if {$clear} {
                        set found [list $x0 $y0 $x1 $y1 $orient]
                    }
                }
                if {$found ne ""} {
                    break
                }
            }
            if {$found eq ""} {
                flow_fail "no free place beside [$macro getName]/$pin for its leaf gate"
            }
            lassign $found x0 y0 x1 y1 orient
            $gate setOrient $orient
            $gate setLocation $x0 $y0
            $gate setPlacementStatus FIRM
            lappend taken [list $x0 $y0 $x1 $y1]
            incr leaf_count
        }
    }
    puts "clock tree: $leaf_count leaf gates of $clock_leaf_gate_master fixed beside their macro clock pins"
}

# Pins
# Ingress enters on the west edge level with the bank row. Branch b's link leaves on the north edge (b = 0
# to 3) or the south edge (b = 4 to 7) within its segment, west of its queue. AHB-Lite, both clocks and both
# resets enter at the west end of the north edge, above the configuration corner.
#
# The scan chains run in 16 bands of the die, each from the west edge east and back, so scan_in[k] and
# scan_out[k] sit together on the west edge at band k, counted from the north. scan_en and scan_mode enter
# at the north end of the west edge, beside the clock and reset entry.
set die_y1 [expr {$core_y1 + $core_margin}]
set die_x1 [expr {$core_x1 + $core_margin}]
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {[llength $names] == 0} {
        flow_fail "no port matches $patterns"
    }
    return $names
}
set_io_pin_constraint -pin_names [ports_matching {in_*}] -region [format "left:%.3f-%.3f" $row_y0 $row_y1]
set_io_pin_constraint -pin_names [ports_matching {ahb_* hresetn clk hclk rst_n}] \
    -region [format "top:%.3f-%.3f" $core_x0 $row_x0]
for {set branch 0} {$branch < 8} {incr branch} {
    set x0 [expr {$row_x0 + ($branch % 4) * $segment_width}]
    set x1 [expr {$row_x0 + ($branch % 4 + 1) * $segment_width - $queue_width - 2 * $queue_halo}]
    set edge [expr {$branch < 4 ? "top" : "bottom"}]
    set_io_pin_constraint -pin_names [ports_matching [list eg${branch}_*]] -region [format "%s:%.3f-%.3f" $edge $x0 $x1]
}
set band_height [expr {$core_height / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set y1 [expr {$core_y1 - $chain * $band_height}]
    set y0 [expr {$y1 - $band_height}]
    set_io_pin_constraint -pin_names [list "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"] \
        -region [format "left:%.3f-%.3f" $y0 $y1]
}
set_io_pin_constraint -pin_names [list $scan_enable_port $scan_mode_port] \
    -region [format "left:%.3f-%.3f" [expr {$core_y1 - $band_height}] $core_y1]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -min_distance $pin_min_distance -min_distance_in_tracks -corner_avoidance $pin_corner_avoidance

# With pin_template, every signal pin then takes the layer, place and size that it has in that abstract, so that
# a new implementation keeps a released block's pins
if {$pin_template ne ""} {
    set channel [open $pin_template]
    set shapes [dict create]
    set name ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^  PIN (\S+)$} $line -> name]} {
            set use ""
            set layer ""
        } elseif {$name eq ""} {
            continue
        } elseif {[regexp {^\s+USE (\S+) ;} $line -> use]} {
        } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
            if {$use eq "SIGNAL"} {
                dict lappend shapes $name [list $layer $x0 $y0 $x1 $y1]
            }
        } elseif {$line eq "  END $name"} {
            set name ""
        }
    }
    close $channel
    set placed 0
    dict for {name rectangles} $shapes {
        if {[llength $rectangles] != 1} {
            flow_fail "pin $name in $pin_template is not one rectangle"
        }
        if {[[block] findBTerm $name] eq "NULL"} {
            flow_fail "pin $name of $pin_template is no port of the design"
        }
        lassign [lindex $rectangles 0] layer x0 y0 x1 y1
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr placed
    }
    set ports [llength [lsearch -all -inline -not -regexp [lmap bterm [[block] getBTerms] {$bterm getName}] {^(VDD|VSS)$}]]
    if {$placed != $ports} {
        flow_fail "$pin_template places $placed signal pins, and the design has $ports"
    }
    puts "pins: all $placed signal pins placed as in $pin_template"
}

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies

report_design_area
save_stage floorplan
