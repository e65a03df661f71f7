# Layout settings of mcr, by stage

# Design and paths
set design mcr
set flow_dir [file normalize [file dirname [info script]]]
set repo_dir [file dirname $flow_dir]
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$repo_dir/build/flow"}]
set synth_netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$repo_dir/build/synth/mcr.v"}]
set func_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "$repo_dir/constraints/func.sdc"}]
set shift_sdc [expr {[info exists ::env(FLOW_SHIFT_SDC)] ? $::env(FLOW_SHIFT_SDC) : "$repo_dir/constraints/shift.sdc"}]
set threads 8

# Options of the tool's own, kept with the other tool files
source $repo_dir/tools/layout_options.tcl

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L SL R} { string cat $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set bank_master fakeram_256x128
# The RTL's BANKS, chosen by trial synthesis
set bank_count 10
set queue_master fakeregfile_32x46
set macro_lefs [list $lef_dir/$bank_master.lef $lef_dir/$queue_master.lef]

# Slow corner, every threshold flavour that synthesis may use, macros last
set slow_libs {}
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend slow_libs [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
    }
    lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/$bank_master.lib $lib_dir/$queue_master.lib

# Fast corner, the same files at FF. The SRAM views are one typical table, so both corners read them.
set fast_libs {}
foreach library [lrange $slow_libs 0 end-2] {
    lappend fast_libs [string map {_SS_ _FF_} $library]
}
lappend fast_libs $lib_dir/$bank_master.lib $lib_dir/$queue_master.lib

# Cells that repair may not pick: the kit's thin drives, every flop, latch and clock gate, which only
# synthesis and the scan swap choose, and RVT, which synthesis keeps for the clock gate wrapper alone
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* DHL* DLL* ICG* *_ASAP7_75t_R}
set tap_master TAPCELL_ASAP7_75t_L
set buffer_master BUFx4f_ASAP7_75t_L
set port_buffer_master BUFx2_ASAP7_75t_L
set clock_ports {clk hclk}

# Routing layers
# M8 and M9 carry only the power mesh, so signals and clocks stop at M7.
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Floorplan: outline
# Sized once, at the first synthesis of the full RTL with the chosen bank count (10), for 48% starting
# utilization counted as standard cells with their scan twins plus macros over the core. That netlist held
# 51,113 cells of 7,075.7 um2 (LEF sizes); the scan twins add 611.8 um2 and the 18 macros 14,862.0 um2,
# 22,549.5 um2 in all, so the core needs 22,549.5 / 0.48 = 46,978 um2. A 3:2 die with 2.16 um margins then
# has a core 176.25 um tall, rounded to 653 rows (176.31 um), and 266.652 um wide (4,938 sites). That core
# is 47,013 um2, for 48.0%, and the die 270.972 x 180.630 um, an aspect of 1.5001. floorplan.tcl prints
# the count again on every run.
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set core_margin 2.16
set core_width 266.652
set core_height 176.31
set target_utilization 0.48
set utilization_tolerance 0.03

# Floorplan: bank row
# Each mirrored pair (MY, then R0) shares one pin channel, and the pairs stand back to back. See
# floorplan.tcl for the channel count.
set channel_width 6.72
set bank_halo_x 1.08
set bank_halo_y 1.08
set queue_halo 1.08

# Floorplan: taps
set tap_distance 25

# Floorplan: pins
# The north and south strips are cut into four branch segments each across the bank row's width.
set pin_min_distance 2
# An abstract whose signal pins the floorplan copies after its own pin placement; none for the releases
set pin_template ""
set pin_corner_avoidance 2.16

# Power grid
# Rails on M1 and M2 follow the rows. Straps climb M5, M6 and M7, and the M8 and M9 mesh carries power alone.
# Block supply pins are on M9.
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_queue_m5 {width 0.12 spacing 0.072 pitch 1.08 offset 0.3}
set strap_queue_m6 {width 0.288 spacing 0.096 pitch 2.16 offset 0.5}
set strap_queue_m7 {width 0.544 spacing 0.288 pitch 2.16 offset 0.4}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.288 pitch 10.8 offset 1.5}
# M8 and M9 carry power alone, so they are as wide and as close as the deck allows (2 um at most, 1 um apart).
# Sign-off gives M9 the same 0.4 ohm a square as M7, so the mesh spreads a bump's current only as far as its
# metal share allows: at 1.6 um every 10.8 um the two corners farthest from a bump dropped 3.2% and 5.1% (run 13).
set strap_m8 {width 1.7 spacing 1.0 pitch 5.4 offset 1.5}
set strap_m9 {width 1.7 spacing 1.0 pitch 5.4 offset 1.5}

# Via cut pitches above M6. The default arrays break the deck's V6 spacing and the M8-M9 via rule.
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# The platform gives M8 and M9 no resistance, which stops any drop analysis. These are the extraction
# rules' values, in the units of the platform's setRC.tcl.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan
set scan_chains 16
set scan_enable_port scan_en
set scan_mode_port scan_mode
set scan_in_port scan_in
set scan_out_port scan_out
# The reset synchronizer's stages stay plain flops, so that reset reaches the core in every mode.
set non_scan_patterns {u_reset_sync.*}
set scan_enable_fanout 24
# Release 1.0 lets timing repair remove the tree's buffers (flow/README.rst). A new implementation holds them.
set scan_enable_hold 0
# Chains are stitched again after the tree, each register of a leaf net next to the others (flow/scan_reorder.tcl)
set scan_leaf_order 0
set scan_leaf_reach 12.0
# First stages of the mcr_sync instances, which no chain may end on
set sync_first_stage_patterns {*_sync.stage1*}

# Placement
set place_density 0.60
# Units whose registers are laid out west of the bank row before placement, in bands from north to south
# below a corner kept for the configuration registers and the clock crossings. Admission reads its caps
# from the configuration above it, the replicator and the free map meet ingress, whose band falls level
# with the top of the bank row where the write bus starts, and the reclaimer, the largest, takes the rest.
set west_units {u_admission u_replicator u_free_map u_ingress u_reclaimer}
set config_corner_height 32.4
set report_path_count 20

# Clock tree
# The trunk and spine are built by hand. The first buffer takes the pin's weak outside driver, and the spine
# driver carries the spine wire and every gate at its taps. The tree builder takes the list for the subtrees
# under the taps and gates, and the balancing step pads early subtrees with the smallest buffer. The design's
# gates are upsized from the RTL's ICGx1 (RVT), which alone took 40 ps with a 40 ps edge at a subtree root.
set clock_pin_buffer BUFx10_ASAP7_75t_SL
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_spine_buffer BUFx24_ASAP7_75t_SL
set clock_tap_buffer BUFx12f_ASAP7_75t_SL
set clock_gate_master ICGx4_ASAP7_75t_SL
# Inferred gates hold eight registers at most, spread up to 100 um by placement. A tree under each took three
# levels, so each drives its registers straight, upsized to the first cell, or to the second where its
# registers spread over more than clock_direct_span um. With the first alone, four registers of the reclaimer
# saw a 66 ps clock edge at the typical corner, over sign-off's 60, and at a span of 50 um still 63 ps.
set clock_direct_gate_master ICGx4_ASAP7_75t_SL
set clock_wide_gate_master ICGx8DC_ASAP7_75t_SL
set clock_direct_fanout 16
set clock_direct_span 30.0
# Registers of an inferred gate spread wider than this get a tree after all, or only one buffer at their centre
# where clock_wide_buffer names one
set clock_tree_span 1000.0
set clock_wide_buffer ""
set clock_tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_sram_buffer BUFx12f_ASAP7_75t_SL
# Macro clock pins behind leaf gates of their own (mcr-lp): the floorplan puts each gate beside its pin, and the
# tree hangs it on its parent gate's output with no buffer below it
set clock_leaf_gates 0
set clock_leaf_gate_master ""
set clock_pad_buffer BUFx2_ASAP7_75t_L
set clock_trunk_step 110.0
set clock_sink_cluster 20
# Edge at the register clock pins at the slow corner, in ps. Sign-off allows 60 ps at the typical corner.
set clock_max_slew 40
# The platform prices clock wires at 51 ohm/um. They are routed on M4 to M7, and M5's 19 ohm/um is the
# closer estimate.
set clock_wire_layer M5
set clock_ndr clock_double
# Targets at the slow corner across every flop and SRAM clock pin of clk, in ps
set clock_insertion_limit 350
set clock_skew_limit 80
# A subtree whose sinks spread less than the tolerance is padded as a whole, never sink by sink
set clock_balance_tolerance 20
set clock_balance_rounds 6
# Upper end of a pad buffer's delay at the slow corner, in ps
set clock_pad_delay 24.0
# Pads that leave a subtree later than the latest unpadded sink are taken out again, down to the margin, unless a
# sink below would then fall more than the skew goal under it
set clock_pad_trim 0
set clock_trim_margin 2.0
set clock_trim_skew 60.0
# What hclk's subtrees are padded to: its own latest sink (fabric), or clk's latest sink (core), so that the
# shift mode, which times both clocks from one tester edge, needs no hold padding between them
set clock_fabric_target fabric

# Repair behind the tree
# Setup keeps a margin for the routed wires. Hold repair stops at a tenth of the cells as buffers, so the share of
# hold-buffer area stays under the specification's 10%.
set setup_margin 10
# Room under the slew and load limits for the routed wires, in percent. At none, ten pins of the scan_en tree
# that feeds the moved clock gates came out 5% over the 320 ps slew limit.
set slew_margin 20
set hold_margin 10
set hold_buffer_percent 10
# Scan shift mode: the ports whose first loads are padded to a wider hold margin at placement, in ps
set port_hold_ports {rst_n hresetn}
set port_hold_margin 30
set port_hold_buffer BUFx2_ASAP7_75t_L
# The ECO on the routed database: its hold margin in the shift mode at every corner, the ports it pads to it, and
# the ports whose paths give back hold buffers down to the trim margin, all in ps
set eco_hold_margin 5
set eco_hold_ports {scan_in* rst_n hresetn}
set trim_ports {scan_in*}
set eco_trim_margin 12
# The ECO repairs hold in the functional mode as well (the 1.2 GHz grade)
set eco_function_hold 0

# Routing
# The router's own capacity per layer. The platform's cut of a quarter on every layer left 534 tracks of
# overflow, 484 of them on M6, where both write buses cross the bank row between the power straps. The detailed
# route must end with no violation, and a route that has not closed after the time limit stops the stage.
set route_setup_margin 5
set route_hold_margin 5
# Slew and load repair once more behind the hold repair on the global routes
set route_repair_after_hold 0
set route_time_limit 3600
set extraction_rules $platform_dir/rcx_patterns.rules
# Fill of every threshold flavour, since a filler must match the implant of the cells beside it
set fill_masters {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
    FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
