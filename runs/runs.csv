run,netlist,stage_reached,setup_worst_slack_ps,setup_tns_ps,hold_worst_slack_ps,overflow,drc_count,area_um2,change
1,"58,130 cells, 8,869 flops",place_detail,30.4,0.0,12.9,0,not run,27041,first full netlist; outline sized from it
2,"58,130 cells, 8,869 flops","place_global, stopped",,,,,not run,,"region guides for the branches, the channels and the west units"
3,not recorded,place_detail,-10.5,-16.2,12.2,0,not run,not recorded,port and arbiter registers anchored instead of regions
4,"56,758 cells, 8,845 flops",place_detail,15.0,0.0,12.2,0,not run,27016,descriptor queues moved to the east end of their segments
5,"56,758 cells, 8,845 flops",place_detail,21.0,0.0,8.7,0,not run,not recorded,west units laid out west of the row in bands ordered by a quick placement
6,"56,758 cells, 8,845 flops",place_detail,21.7,0.0,8.8,0,not run,26876,bands in data-flow order; inferred clock gates take SE from scan_en
7,"56,255 cells, 8,845 flops",place_detail,-19.8,-37.4,9.4,0,not run,26968,flow of run 6 on a later netlist of the RTL
8,"51,131 cells, 8,395 flops",place_detail,-3.5,-3.5,9.4,0,not run,23271,10 banks; core resized from the 10-bank synthesis to 266.7 x 176.3 um
9,"51,113 cells, 8,393 flops",sign-off,49.6,0.0,-176.1,0,0,23726,clock tree and spine; routing; GDS; first whole sign-off
10,"51,113 cells, 8,393 flops","sign-off, slack, electrical and clocks only",53.2,0.0,-58.1,0,not run,23831,shift-mode hold stage; scan_en tree repaired; wide gated groups on ICGx8DC
11,"51,113 cells, 8,393 flops",sign-off,32.2,0.0,-28.6,0,0,not recorded,port paths padded at placement; first IR drop figure
12,"51,636 cells, 8,473 flops",sign-off,4.5,0.0,8.5,0,0,not recorded,hold ECO on the routed database; M8 and M9 at 10.8 um; bumps as pads
13,"51,636 cells, 8,473 flops",sign-off,3.6,0.0,8.8,0,0,24001,own M5 straps over the queues; port buffers held; wide gated groups from 30 um
14,"51,636 cells, 8,473 flops","sign-off, ir, slack, electrical, grid, drc and clocks only",36.5,0.0,10.0,0,0,23925,M8 and M9 at 1.7 um every 5.4 um; M6 and M7 straps over the queues; bump pads fed over their pins; scan ends timed by chain clock
15,"51,636 cells, 8,475 registers",sign-off from a clean checkout (SIGNOFF PASS),36.5,0.0,10.0,0,0,23925,"testbench catches 26 of 30 mutants; layout of run 14"
16,"51,636 cells, 8,475 registers",sign-off from a clean checkout beside the locked limits (SIGNOFF PASS),36.5,0.0,10.0,0,0,23925,"lock, goals and record judged; service-bound checks catch 28 of 30 mutants; views resolved and checked; layout of run 15"
17,"51,636 cells, 8,475 registers",release sign-off from a clean checkout (SIGNOFF PASS under --release),36.5,0.0,10.0,0,0,23925,"release 1.0 at commit 21c1849; layout of run 15"
18,"52,054 cells, 8,635 registers",release 1.1 ECO sign-off with --record (SIGNOFF PASS),31.3,0.0,10.2,0,0,23924,"ECO on the release 1.0 database, whole-block route on the frozen placement (runs/eco_trials.rst); area is standard-cell plus macro area of the sign-off report; own checks: ECO rerouted-net target and scan-enable fanout missed"
19,"52,054 cells, 8,635 registers",release sign-off of release 1.1 from a clean checkout (SIGNOFF PASS under --release),31.3,0.0,10.2,0,0,23924,"release 1.1 at commit 9816cf3; layout of run 18; own checks: ECO rerouted-net target and scan-enable fanout missed"
20,"52,054 cells, 8,635 registers",release 1.1 ECO sign-off with --record (SIGNOFF PASS),36.5,0.0,9.97,0,0,23925,"ECO routing of the patch and its neighbours with the released wiring kept, slew repair (runs/eco_trials.rst trials 16 and 23); ECO check passed; hold at the fast corner under the 10 ps kept for the tile (runs/run20.rst); own check: scan-enable fanout missed"
21,"52,054 cells, 8,635 registers",release 1.1 ECO sign-off with --record (SIGNOFF PASS),36.5,0.0,10.4,0,0,23926,"run 20 with 15 hold pads at the fast corner, 5 of them on paths the ECO had not made worse; figures recorded at commit b873ddc, replaced by run 23; own check: scan-enable fanout missed"
22,"52,054 cells, 8,635 registers",release sign-off of release 1.1 from a clean checkout (SIGNOFF PASS under --release),36.5,0.0,10.4,0,0,23926,"release 1.1 at commit b873ddc, replaced by run 24; layout of run 21; own check: scan-enable fanout missed"
23,"52,054 cells, 8,635 registers",release 1.1 ECO sign-off with --record (SIGNOFF PASS),36.5,0.0,10.4,0,0,23926,"hold pads only where the ECO made hold worse (10 of run 21's 15), slew repair in two rounds; figures recorded at commit f2897b5; own check: scan-enable fanout missed"
24,"52,054 cells, 8,635 registers",release sign-off of release 1.1 from a clean checkout (SIGNOFF PASS under --release),36.5,0.0,10.4,0,0,23926,"release 1.1 at commit f2897b5; layout of run 23; own check: scan-enable fanout missed"
25,"52,054 cells, 8,635 registers",release 1.2 ECO sign-off with --record (SIGNOFF PASS and every own check),36.4,0.0,10.4,0,0,23955,"scan_en tree back within 24 pins a net on release 1.1's database: 8 SE pins moved by wiring, 250 tree buffers added, 682 nets rerouted; figures recorded at commit c8a0be0"
26,"52,054 cells, 8,635 registers",release sign-off of release 1.2 from a clean checkout (SIGNOFF PASS under --release and every own check),36.4,0.0,10.4,0,0,23955,"release 1.2 at commit a8ad607; layout of run 25; make signoff exited 0"
27,"52,161 cells, 8,635 registers",place_detail (census),-56.9,-1286.9,9.0,0,not run,not recorded,"1.2 GHz grade: release 1.2's RTL at 833 ps with the released floorplan and settings; census of the long paths (runs/run27.rst)"
28,"52,143 cells, 8,635 registers","sign-off, electrical, clocks and slack only",34.7,0.0,11.7,0,not run,not recorded,"1.2 GHz grade flow (scan_en tree held and repaired with scan_en free, trees for wide inferred gates, route hold margin 14 ps) on release 1.2's RTL at 833 ps"
29,"55,101 cells, 8,644 registers","sign-off, both modes, and every own check (first full pass of the grade)",-162.4,-9013.0,9.6,0,0,24608,"1.2 GHz grade RTL at df94e65 at 833 ps: crossings from hclk into clk miss by 162 ps behind shift-mode hold padding, 4 scan_mode pins over the slew limit, clk insertion 371.1 ps (runs/run29.rst)"
30,"55,101 cells, 8,644 registers","sign-off, both modes, and every own check",41.8,0.0,13.4,0,0,24379,"grade at 619f72f: hclk padded to clk, scan_mode freed in slew repair, clock_tree_span of the release, route hold margin 18 ps; sign-off fails on one hold buffer with a 493 ps edge (runs/run31.rst)"
31,"55,101 cells, 8,644 registers","sign-off, both modes, and every own check (SIGNOFF PASS mcr-1200)",43.4,0.0,13.2,0,0,24379,"grade at bdf479b: slew repair behind the hold repair at global route; sign-off and every own check pass; RTL freeze of the grade (runs/run31.rst, runs/rtl_freeze_1200.rst)"
32,"55,101 cells, 8,644 registers","sign-off, both modes, and every own check (SIGNOFF PASS mcr-1200, --record)",40.1,0.0,13.2,0,0,24263,"grade at adf7b7e: shift-mode hold exception on the 465 crossing endpoints, hclk tree at its own length (144.4 ps), route hold margin 14 ps, hold ECO to 12 ps in both modes on the routed database; hold buffers 7,064 to 5,612 (runs/run32.rst)"
33,"55,101 cells, 8,644 registers","sign-off, both modes, and every own check (SIGNOFF PASS mcr-1200, --record)",44.5,0.0,11.9,0,0,24327,"grade at def0128: release 1.2's pins from its abstract (LEF identical); views-1200 and the view check passed; the floorplan check follows CKINVDC inverters on chain links (runs/run33.rst)"
34,"55,101 cells, 8,644 registers","release run of both products from a fresh clone: make signoff SIGNOFF_FLAGS=--release, make views-1200",44.5,0.0,11.9,0,0,24327,"release 2.0 at db151ce: SIGNOFF PASS mcr-1200 (29 passed, release) and SIGNOFF PASS mcr (31 passed, release), every own check of both, view check passed, grade final DEF byte for byte run 33's (runs/release-2.0.rst)"
35,"57,211 cells, 9,135 registers","sign-off, both modes, and every own check (SIGNOFF FAIL mcr-48k on the missing run record alone, then SIGNOFF PASS mcr-48k with --record)",40.7,0.0,13.3,0,0,27763,"48 KB derivative, first full pass at c021e77: 12 banks by d48k/rtl.patch, outline 292.032 x 194.670 um from its first synthesis, shift-mode crossing exception as in the grade; RTL freeze of the derivative (runs/run35.rst, runs/rtl_freeze_48k.rst)"
36,"57,211 cells, 9,135 registers","sign-off, both modes, and every own check (SIGNOFF PASS mcr-48k, --record)",29.9,0.0,13.1,0,0,27475,"derivative at 3b2d736: pads trimmed to 18 ps under the latest unpadded sink, one buffer under inferred gates spread over 40 um, chains stitched again in leaf order; clk insertion 312.0 ps, clock edge 30.0 ps, hold buffers 3.38%, setup 10.8 ps under run 35's (runs/run36.rst)"
37,"57,211 cells, 9,135 registers","sign-off, both modes, and every own check (SIGNOFF PASS mcr-48k, --record)",52.0,0.0,13.4,0,0,27477,"derivative's release candidate at 0d7d1c4: run 36 with setup repair to 25 ps at the tree and 15 ps on the global routes; clk insertion and skew 314.7 and 46.7 ps, clock edge 29.7 ps, hold buffers 3.38% (runs/run36.rst)"
38,"57,211 cells, 9,135 registers","release run of the three products from a fresh clone: make signoff SIGNOFF_FLAGS=--release, make views-48k",52.0,0.0,13.4,0,0,27477,"release 3.0 at 9f7af40: SIGNOFF PASS mcr (31 passed), mcr-1200 (29 passed) and mcr-48k (29 passed, record judged against run 37), every own check of all three, exit 0 in 72.3 minutes; view check passed; the derivative's final DEF byte for byte run 37's (runs/release-3.0.rst)"
39,"52,268 cells, 8,635 registers","sign-off, both modes, and every own check (SIGNOFF PASS mcr-lp, --record)",47.4,0.0,12.4,0,0,23768,"low-power version mcr-lp, first full pass: leaf clock gates at the 26 macro clock pins and a quiet write bus (lp/rtl.patch), release 1.2's outline and pins; power 91.3 mW against 141.9 (goal 115), census before and after (runs/run39.rst)"
40,"52,418 cells, 8,635 registers","sign-off, both modes, and every own check (SIGNOFF PASS mcr-lp, --record; own checks rerun after a target fault)",49.6,0.0,13.0,0,0,23816,"mcr-lp at 0b2bb24, its RTL freeze: the queue read gate narrowed to VCs that may be read (170,713 openings for 146,992 reads in the bench's stall run, against 258,857); power 91.3 mW, clk insertion and skew 291.5 and 52.8 ps at SS (runs/run40.rst, runs/rtl_freeze_lp.rst)"
41,"52,418 cells, 8,635 registers","sign-off, both modes, and every own check from a fresh clone with an empty build folder and HOME (SIGNOFF PASS mcr-lp, record judged against run 40)",49.6,0.0,13.0,0,0,23816,"mcr-lp at d667698: make signoff-lp rebuilt run 40's final DEF byte for byte and passed every own check in 21.8 minutes (runs/run40.rst)"
42,"52,618 cells, 8,635 registers","sign-off, both modes, and every own check (SIGNOFF PASS mcr, --record)",38.5,0.0,12.7,0,0,23831,"release 1.3: release 1.2's function with the port mends (163c8a3) as a new layout in release 1.2's outline and with its pins (r13/r13.mk, flow/r13.tcl); LEF identical to release 1.2's (runs/run42.rst)"
43,"56,094 cells, 8,644 registers","sign-off, both modes, and every own check (SIGNOFF PASS mcr-1200, --record)",30.5,0.0,12.0,0,0,24393,"release 2.1: the grade with the port mends and the store read counted ahead of the read order (5269b56), laid out again; its worst class is now the store read, +24.1 ps in the routed census (runs/run42.rst)"
44,"58,104 cells, 9,135 registers","sign-off, both modes, and every own check (SIGNOFF OPEN mcr-48k with four items of the locked bench's write_vs_read pending, --record)",48.3,0.0,13.2,0,0,27665,"release 3.1: the derivative with the port mends, laid out a third time with release 3.0's pins (de9a0f3) and setup repair on the routed database (cf52003); LEF identical to release 3.0's; the locked bench's one-bank rounds no longer see an idle cycle at 12 banks, pending, with tests/cases/tb_one_bank.sv in their place (runs/run42.rst)"
45,"53,216 cells, 8,635 registers","sign-off, both modes, and every own check (SIGNOFF PASS mcr-lp, --record)",42.0,0.0,10.9,0,0,23856,"mcr-lp with the port mends and its read-gate cover widened to the new store read (163c8a3); power 91.3 mW (runs/run42.rst)"
46,"as runs 42 to 44","release run of releases 1.3, 2.1 and 3.1 from a fresh clone with an empty build folder and HOME (SIGNOFF PASS mcr and mcr-1200, SIGNOFF OPEN mcr-48k, record checks 22 of 22)",38.5,0.0,12.7,0,0,23831,"make signoff at 2f4dcc1 rebuilt runs 42, 43 and 44's final DEFs byte for byte and passed every own check in 68.9 minutes; the derivative's target failed on its open sign-off (runs/release-1.3.rst)"
47,"as run 44","sign-off, both modes, and every own check on run 44's layout with the locked bench's mended rounds (SIGNOFF PASS mcr-48k, --record)",48.3,0.0,13.2,0,0,27665,"release 3.1 signed off: the locked bench's one-bank rounds now place the heads one cell in BANKS (cd1b7ab), the pending list is empty, coverage 100% and 97.6%, mutants 28 of 30 and 17 of 20 (runs/run47.rst)"
48,"as runs 42, 43 and 44","release run of releases 1.3, 2.1 and 3.1 from a fresh clone with an empty build folder and HOME, then under the release bars (SIGNOFF PASS mcr, mcr-1200 and mcr-48k, record checks 22 of 22)",38.5,0.0,12.7,0,0,23831,"make signoff at 3516afe rebuilt the three final DEFs byte for byte and passed every sign-off and own check in 67 minutes; make signoff SIGNOFF_FLAGS=--release on the same layouts passed in 55 (runs/release-1.3.rst)"
