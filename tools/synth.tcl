# Synthesis of mcr at the ASAP7 slow corner: gatesyn tools/synth.tcl OUT FILELIST SDC THREADS
lassign $argv out file_list sdc threads

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
file mkdir $out $out/reports
set_thread_count $threads

# Libraries
# LVT first, since the first library sets the units (ps, fF). SLVT is offered for the late paths, and its share is
# held under the specification's 28% below. Two RVT views are read for cells named elsewhere and barred from
# mapping: the ICG that the clock gate wrapper instantiates, and the port driver of the constraints.
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib.gz]
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_32x46.lib

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
read_lef [list $lef_dir/fakeram_256x128.lef $lef_dir/fakeregfile_32x46.lef]
flow_source $platform/setRC.tcl

# Cells
# The platform's thin and fractional drives, then every flop that has no scan twin: the layout swaps DFFHQN* for
# SDFH* after the floorplan, and nothing swaps Q-output, falling-edge or latch cells. DFFASRHQNx1 stays free because
# the two stages of the reset synchronizer need an asynchronous set, and they stay out of the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* *_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R

# Registers
# Every register keeps its RTL name and polarity, so that the equivalence checks and sign-off's comparison with the
# RTL can follow it.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
# Enables that synthesis finds get an ICG beside the RTL's own mcr_clock_gate instances. Their SE pin is tied low
# here, so scan stitching must tie it to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_L

# Design
set channel [open $file_list]
set files {}
foreach line [split [read $channel] \n] {
    set path [string trim [regsub {(//|#).*} $line {}]]
    if {$path ne ""} { lappend files $path }
}
close $channel
read_rtl -top mcr {*}$files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
write_hints $out/hints

# Results
write_netlist $out/mcr.v
write_register_record $out/reports/registers.tsv
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_design_area > $out/reports/area.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 40 -format end > $out/reports/endpoints.txt
report_checks -path_count 10 > $out/reports/paths.txt
report_self_check > $out/reports/self_check.txt

# Threshold-voltage mix
# The specification allows SLVT on at most 28% of the cells. Counted in the written netlist, since the timing view
# also holds the buffers that are left to the layout.
set counts [dict create LVT 0 SLVT 0 RVT 0 macro 0]
set channel [open $out/mcr.v]
set text [read $channel]
close $channel
foreach {- vt} [regexp -all -line -inline {^\s*[A-Za-z0-9]+_ASAP7_75t_(SL|L|R)\s} $text] {
    dict incr counts [dict get {SL SLVT L LVT R RVT} $vt]
}
dict set counts macro [regexp -all -line {^\s*(fakeram_256x128|fakeregfile_32x46)\s} $text]
set standard [expr {[dict get $counts LVT] + [dict get $counts SLVT] + [dict get $counts RVT]}]
set share [expr {100.0 * [dict get $counts SLVT] / $standard}]
set channel [open $out/reports/vt.txt w]
puts $channel [format "standard_cells %d\nlvt %d\nslvt %d\nrvt %d\nmacros %d\nslvt_percent %.1f" \
    $standard [dict get $counts LVT] [dict get $counts SLVT] [dict get $counts RVT] [dict get $counts macro] $share]
close $channel
set slvt_limit [expr {[info exists ::env(SLVT_PERCENT_LIMIT)] ? $::env(SLVT_PERCENT_LIMIT) : 28.0}]
if {$share > $slvt_limit} {
    puts stderr [format "ERROR: SLVT is %.1f%% of the cells, over %g%%" $share $slvt_limit]
    exit 1
}
