Release 1.2: the scan_en tree within its fanout
===============================================

Release 1.2 of ``mcr`` brings the scan_en tree of release 1.1's routed database back to at most 24 pins a
net, the fanout that the stitched tree was built with, as an ECO on that database. It changes no RTL. Before
it, the floorplan and scan check failed on the routed DEF of both earlier releases, so ``make signoff`` never
passed every own check.

Cause
-----

The stitched tree is sound when it leaves ``scan_stitch``: 408 buffers (BUFx4f), 388 of them driving SE pins,
none more than 24. The floorplan check of the stage DEFs of a rebuild of release 1.0 passes up to ``cts`` and
fails from ``cts_repair`` on. ``make scan-enable-cause`` replays ``cts_repair`` on the rebuilt ``cts.odb``, step
by step with the same settings and threads, and counts the tree after each step::

    scan: cts.odb as saved: the scan_en tree has 409 nets, 388 of them driving SE pins, and 408 buffers and inverters; 0 nets drive more than 24 pins, 0 pins over in all
    scan: after repair_design -case_ports: the scan_en tree has 409 nets, 388 of them driving SE pins, and 408 buffers and inverters; 0 nets drive more than 24 pins, 0 pins over in all
    scan: after repair_timing -setup: the scan_en tree has 261 nets, 219 of them driving SE pins, and 260 buffers and inverters; 139 nets drive more than 24 pins, 4436 pins over in all
    scan: scan_en_0_0_456_out drives 75 pins, driven by scan_en_0_0_456 (BUFx12f_ASAP7_75t_L)

Setup repair did it. Its own log in ``cts_repair.log`` reads::

    [INFO RSZ-0059] Removed 2150 buffers.
    [INFO RSZ-0040] Inserted 1211 buffers.

scan_en is a case constant in both modes, so no timing path runs through the tree, and the repair took 270 of
the 408 buffers out as buffers that carry no slack, merging their loads onto the buffers above them. It
upsized 109 of the survivors to BUFx12f and put in 122 inverters of its own (``rebuffer<N>``, x1 to x4, in
pairs), which is where the inverter pair driving ``net10237`` comes from. The later stages left the count at
139 nets. ``cts_repair`` holds the clock tree against repair but not the scan_en tree. The slew and load
limits pass on the merged nets, because the BUFx12f carry their loads within them, so only the fanout check
sees the fault.
Release 1.0's sign-off held only the placed DEF to the floorplan check, so it passed there. Release 1.1 joined
its 160 new scan flops to leaves of the broken tree, which left 143 nets over 24 pins, 4,564 pins over in
all, and one net of 97 pins. The flow's documentation (``flow/README.rst``) says what a new implementation
must change.

Fix
---

The ECO stage ``flow/eco_scan_enable.tcl`` opens release 1.1's routed database, rebuilt by make and checked
by the hash of its DEF (``eco2/release-1.1.sha256``). It walks the tree from the scan_en port through its
buffers and inverters and finds the nets over the fanout by their pin count. Every SE pin takes scan_en in
one polarity, so it first moves pins to the nearest leaf of the tree within 10 um that has room. Only one
leaf of release 1.1 has room under a driver as strong as the stitched tree's buffer, with 8 places. The other
50 leaves with room sit behind the x1 to x3 inverters of repair, and a first trial that filled them left
197 SE pins over the 320 ps slew limit with scan_en switching. Wiring alone therefore served 8 of the 4,564
pins. Each net still over keeps the SE pins nearest its driver and hands the rest, split by place into groups
of at most 24, to the fewest new BUFx4f that bring every net within 24 pins: 250 buffers, each placed among
the pins it takes. The new buffers were legalized with every released cell locked, the 394 nets whose pins
changed lost their wires, and the router routed them with every other net keeping its wires and giving way
last. Nothing else was repaired. The stage took 16 s::

    scan: release 1.1: the scan_en tree has 269 nets, 219 of them driving SE pins, and 268 buffers and inverters; 143 nets drive more than 24 pins, 4564 pins over in all
    scan: 8 SE pins moved to leaves of the tree within 10.0 um that had room
    scan: 250 buffers (BUFx4f_ASAP7_75t_L) added for the SE pins that no leaf within reach could take
    placement: 0 released cells moved after legalization
    routing: wires come off 394 nets of the tree; 69958 nets keep theirs
    routing: 0 violations in the router's check
    scan: release 1.2: the scan_en tree has 519 nets, 469 of them driving SE pins, and 518 buffers and inverters; 0 nets drive more than 24 pins, 0 pins over in all
    timing final fast: setup worst slack 303.9 ps, TNS 0.0 ps, hold worst slack 10.3 ps, TNS 0.0 ps (functional mode, extracted parasitics)
    electrical: 0 slew and load violations at either corner, listed in final.electrical.rpt

``make eco2-check`` (``scripts/eco_tree_check.py``) compares release 1.1's routed DEF with the ECO's against
the stage's list of changes. It passed, and ``make eco2-check-fails`` sees it fail on a copy of the DEF in
which one more net lost a pin and on one with a released cell moved by one site::

    PASS added: the 250 cells added are those that the stage lists
    PASS removed: no cell of release 1.1 removed
    PASS resized: no cell of release 1.1 resized
    PASS moved: no cell of release 1.1 moved
    PASS pins: the 4814 pins that changed net are those that the stage lists
    PASS nets: every net whose pins changed is one of the 394 that the stage lists
    PASS neighbours: 288 neighbours rerouted, the farthest 3.5 um from a changed pin (reach 10 um)

Its report (``build/eco2/flow/reports/eco_tree_check.txt``) names every neighbour with its distance from the
nearest cell whose pin changed. 287 of the 288 lie within 0.8 um, and ``_023319_`` at 3.5 um. The 4,814 moved
pins are the 4,564 over the fanout and one more for each new buffer's input. The [frozen] table of
``signoff/mcr_eco2.toml`` starts from release 1.1's routed DEF and keeps ports, pins, pin order, outline and
placement with an empty except list. A first table that named the 250 added buffers was refused by the
sign-off command (``250 frozen.except names that match no change``), since an added cell is no change to a
cell of the start, so the table names none.

With scan_en held at 1, as the shift constraints hold it, the tree has no timing path. ``make
scan-enable-timing`` therefore also times it with scan_en let go and given the tester's budget of every shift
input (3 ns of the 10 ns cycle, and 0 for hold). On release 1.1 the same script gave setup +5,549.9 ps, hold
+220.9 ps (slow) and +127.5 ps (fast), and no slew or load violation. ``make scan-enable-timing-fails`` sees it
fail on parasitics in which one new buffer's net has 200 times its capacitance.

Release run
-----------

Release 1.2 is commit a8ad607. A fresh clone of that commit, placed beside the project's own folder so that
the locked limits were found, with an empty build folder and an empty ``HOME`` (a shell started with only
``PATH`` set), ran::

    make signoff SIGNOFF_FLAGS=--release
    make views

This is run 26. The first took 24.2 minutes on eight cores (1,452 s) and exited 0. It rebuilt release 1.0's
routed database, whose DEF had release 1.0's hash, ran release 1.1's ECO stages (routing 352 s), whose DEF
had release 1.1's hash, ran this ECO's stage (16 s), checked the IR feed points and the committed [frozen]
table, ran the whole sign-off command under the release bars with ``signoff/mcr_eco2.toml``, and then every
own check. The command ended ``SIGNOFF PASS mcr: 31 passed``, with ``release: true`` and the lock, goals,
frozen and record judged against run 25's figures. Every own check passed. The final DEF is byte for byte
that of run 25. ``make views`` then repeated the view check, which passed, and the built LEF and Liberty
models equal the committed ones in ``eco2/views/``. With this run the scan enable fanout came out of
``signoff/pending``, which is now empty.

Report lines::

    eco start: build/flow/final.def is release 1.0's routed DEF (sha256 2f0b8642...eee7562)
    eco start: build/eco/flow/final.def is release 1.1's routed DEF (sha256 03b4d226...070e475)
    eco frozen: signoff/mcr_eco2.frozen.toml matches the layout
    feeds: signoff/mcr.feeds.toml matches the layout
    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 167 s
    PASS  slack        45 of 45 items passed, 179 s
    PASS  frozen       5 of 5 items passed, 243 s
    PASS  lvs          7 of 7 items passed, 338 s
    PASS  ir           2 of 2 items passed, 650 s
    PASS  drc          3 of 3 items passed, 653 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mcr: 31 passed; not applicable: antenna, levels, faults
    eco tree check: 250 cells added, 0 removed, 0 resized, 0 moved; 4814 pins moved; 682 nets rerouted, 394 of the stage and 288 neighbours
    PASS rerouted: 23870 rerouted nets, 5806 of the patch and 18064 neighbours within 10 um of a patch cell
    timing: shift mode and scan_en switching met
    views-check: every view agrees with the block
    PASS clock tree: slow corner, insertion 293.0 ps, skew 34.7 ps
    PASS clock tree: fast corner, insertion 195.7 ps, skew 37.1 ps
    PASS hold_share
    PASS slvt_share
    PASS scan_chains: 16 chains hold all 8633 scan flops; clk/rise 15 chains of 571 to 572, hclk/rise 1 chains of 54 to 54
    PASS scan_enable_tree: scan_en reaches all 8633 SE pins through 518 buffers
    scan-shift PASS: build/eco2/flow/final.v (300b166e82fd, commit a8ad607), 16 chains, 8633 scan flops
    reset-x PASS: build/eco2/flow/final.v (300b166e82fd, commit a8ad607), unknown_control_bits_at_start 46 of 46
    idle-power PASS: ... idle 1.120 mW against busy 27.317 mW of standard cells, ratio 4.10% (limit 15%)
    signoff: the sign-off command and every own check passed

The frozen figures against release 1.1's routed DEF are ``cells_added 250``, ``cells_removed 0``,
``cells_resized 0``, ``cells_moved 0`` and ``nets_rerouted 682``.

Record run
----------

Run 25 is ``make signoff SIGNOFF_FLAGS=--record`` at commit c8a0be0 in the project's folder, on the layouts
that make had built there. It took 17.3 minutes. The sign-off command ended ``SIGNOFF PASS mcr: 30 passed;
not applicable: antenna, levels, faults, record`` and wrote the figures into ``runs/signoff.csv``. Every own
check passed, so make exited 0::

    PASS  frozen       5 of 5 items passed, 270 s
    PASS  slack        45 of 45 items passed, 201 s
    PASS  electrical   13 of 13 items passed, 196 s
    PASS  ir           2 of 2 items passed, 779 s
    PASS scan_enable_tree: scan_en reaches all 8633 SE pins through 518 buffers
    timing: scan_en to SE, setup delay at the slow corner: slack 5756.3 ps at branch_slice[4].u_branch.arrival[10]$_DFFE_PP_/SE
    timing: scan_en to SE, hold delay at the fast corner: slack 121.4 ps at branch_slice[1].u_branch.head_desc[0][18]$_DFFE_PP_/SE
    scan-shift PASS: build/eco2/flow/final.v (300b166e82fd, commit c8a0be0), 16 chains, 8633 scan flops
    signoff: the sign-off command and every own check passed

The frozen figures are ``cells_added 250``, ``cells_removed 0``, ``cells_resized 0``, ``cells_moved 0`` and
``nets_rerouted 682``, which equal the ECO check's counts (394 nets of the stage and 288 neighbours).

Before and after
----------------

Release 1.1's figures are those of run 23, its record run, whose final DEF its release run 24 repeated byte
for byte. Release 1.2's are those of run 25, and run 26 repeated them on the same final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup slack, functional mode, SS / TT / FF
     - +36.5 ps / +261.9 ps / +305.7 ps
     - +36.4 ps / +262.4 ps / +305.7 ps
   * - Setup slack, shift mode, SS / TT / FF
     - +6,072.8 ps / +6,314.2 ps / +6,446.5 ps
     - +6,071.6 ps / +6,314.7 ps / +6,446.5 ps
   * - Hold slack, both modes, FF / TT / SS
     - +10.4 ps / +17.7 ps / +21.0 ps
     - +10.4 ps / +17.8 ps / +21.1 ps
   * - scan_en switching in the shift mode (own check): setup SS, hold SS / FF
     - +5,549.9 ps, +220.9 ps / +127.5 ps
     - +5,756.3 ps, +211.0 ps / +121.4 ps
   * - Power on the busy window (TT), SRAM macros of it
     - 141.9 mW, 115.0 mW
     - 141.9 mW, 115.0 mW (estimate)
   * - Static IR drop, VDD / VSS
     - 1.48% / 2.04%
     - 1.48% / 2.04%
   * - Cells after synthesis / routed standard cells / registers
     - 52,054 / 65,338 / 8,635
     - 52,054 / 65,588 / 8,635
   * - Nets of the scan_en tree over 24 pins (own check)
     - 143, up to 97 pins
     - none
   * - clk insertion delay, slow / fast (own check)
     - 293.1 ps / 195.8 ps
     - 293.0 ps / 195.7 ps
   * - clk skew, slow / fast (own check)
     - 34.7 ps / 37.2 ps
     - 34.7 ps / 37.1 ps
   * - Standard-cell idle power against busy (TT, own check)
     - 4.10% (1.119 / 27.310 mW)
     - 4.10% (1.120 / 27.317 mW)
   * - Hold-buffer area share / SLVT cell share (own checks)
     - 3.89% / 7.14%
     - 3.88% / 7.11%
   * - Wire length
     - 902,651 um
     - 904,745 um

Not covered: the DRC deck ran on the windows that the command draws, not on the whole die. The SRAMs are
abstract views with typical timing only, so their paths, the macro power and the IR figure are estimates, and
the IR figure rests on the assumed bump plan. The shift constraints hold scan_en at 1, so the sign-off command
times no path through the tree; the scan_en switching figures come from our own script alone. Hold at the fast
corner keeps 0.4 ps over the 10 ps kept for the tile, and the ECO took 0.02 ps from its worst endpoint
(``branch_slice[1].u_branch.out_data[61]`` SI, 10.35 to 10.33 ps in the flow's timing).

.. image:: run25_final.png
