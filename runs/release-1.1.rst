Release 1.1: the bank arbiter ECO, release sign-off
===================================================

Release 1.1 of ``mcr`` is commit 9816cf3. A fresh clone of that commit, placed beside the project's own
folder so that the locked limits were found, with an empty build folder and an empty ``HOME`` (a shell
started with only ``PATH`` set), ran::

    make signoff SIGNOFF_FLAGS=--release
    make views

The first took 23.6 minutes on eight cores (1,414 s). It rebuilt release 1.0's routed database, whose DEF
had release 1.0's hash, synthesized the patched RTL, ran the ECO stages to the ECO's GDS, checked the IR feed
points and the committed [frozen] table, ran the whole sign-off command under the release bars with
``signoff/mcr_eco.toml``, and then every own check. The command ended ``SIGNOFF PASS mcr: 31 passed``, with
``release: true`` and the lock, goals, frozen and record judged against the figures that run 18 recorded;
antenna, levels and faults had nothing to judge. The final DEF is that of run 18. Of the own checks, two
failed, as in run 18: the ECO check's target on rerouted nets and the floorplan check's scan enable fanout,
so ``make signoff`` exited 2 (``signoff: failed: eco-check flow-check``). Every other own check passed.
``make views`` then rebuilt nothing and repeated the view check in 39 seconds, which passed, and the built
LEF and Liberty models equal the committed ones in ``eco/views/``.

Report lines::

    eco start: build/flow/final.def is release 1.0's routed DEF (sha256 2f0b8642...eee7562)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        45 of 45 items passed, 220 s
    PASS  equiv        6 of 6 items passed, 234 s
    PASS  frozen       6 of 6 items passed, 299 s
    PASS  mutants      2 of 2 items passed, 699 s
    PASS  drc          3 of 3 items passed, 748 s
    PASS  ir           2 of 2 items passed, 794 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mcr: 31 passed; not applicable: antenna, levels, faults
    PASS moved: no released cell moved
    PASS scope: all 2303 removed and 0 resized cells lie in the released cones of the change
    FAIL rerouted: 907 rerouted nets are neither patch nets nor within 10 um of a patch cell
    views-check: every view agrees with the block
    PASS clock tree: slow corner, insertion 292.9 ps, skew 34.8 ps
    PASS clock tree: fast corner, insertion 195.3 ps, skew 36.7 ps
    PASS hold_share
    PASS slvt_share
    PASS scan_chains: 16 chains hold all 8633 scan flops; clk/rise 15 chains of 571 to 572, hclk/rise 1 chains of 54 to 54
    FAIL scan_enable_tree: net net10237 of the scan_en tree drives 33 pins
    scan-shift PASS: build/eco/flow/final.v (664d110c88a1, commit 9816cf3), 16 chains, 8633 scan flops
    reset-x PASS: build/eco/flow/final.v (664d110c88a1, commit 9816cf3), unknown_control_bits_at_start 46 of 46
    idle-power PASS: ... idle 1.117 mW against busy 27.449 mW of standard cells, ratio 4.07% (limit 15%)
    signoff: failed: eco-check flow-check

Frozen figures against release 1.0's routed database (ports, pins, pin order, outline and placement kept):
cells_added 4,624, cells_removed 2,303, cells_resized 0, cells_moved 0, nets_rerouted 35,083. The removed
cells all lie in the released fan-in cones of the arbiter endpoints that the change names, and no released
cell moved (``make eco-check``). The nets rerouted are not only those of the patch and its neighbours: the
ECO routes the whole block again on the frozen placement, and 907 rerouted nets lie farther than 10 um from
any patch cell (``runs/eco_trials.rst``). That target of the ECO's own is missed.

Before and after
----------------

Release 1.0's figures are those of its release run (``runs/release-1.0.rst``) and of run 16, which has the
same layout; release 1.1's are those of this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, func, SS / TT / FF
     - +36.5 ps / not kept / +306.8 ps
     - +31.3 ps / +261.8 ps / +306.0 ps
   * - Setup slack, shift, SS
     - not kept
     - +6,039.7 ps
   * - Hold slack, worst, FF (func and shift) / SS
     - +10.0 ps / +21.5 ps
     - +10.2 ps / +20.4 ps
   * - Power on the busy window (TT), SRAM macros of it
     - 141.0 mW, 115.0 mW
     - 142.0 mW, 115.0 mW (estimate)
   * - Static IR drop, VDD / VSS
     - 1.48% / 2.04%
     - 1.48% / 2.04%
   * - Cells after synthesis / routed standard cells / registers
     - 51,636 / 63,002 / 8,475
     - 52,054 / 65,323 / 8,635
   * - clk insertion delay, slow / fast (own check)
     - 292.9 ps / 194.7 ps
     - 292.9 ps / 195.3 ps
   * - clk skew, slow / fast (own check)
     - 37.9 ps / 36.1 ps
     - 34.8 ps / 36.7 ps
   * - Standard-cell idle power against busy (TT, own check)
     - 4.10% (1.083 / 26.422 mW)
     - 4.07% (1.117 / 27.449 mW)
   * - Hold-buffer area share / SLVT cell share (own checks)
     - 3.77% / 3.77%
     - 3.88% / 7.14%
   * - Wire length
     - 826,222 um
     - 897,252 um

Not covered: the DRC deck ran on the windows that the command draws, not on the whole die. The SRAMs are
abstract views with typical timing only, so their paths, the macro power and the IR figure are estimates,
and the IR figure rests on the assumed bump plan. The floorplan check's scan enable fanout is missed on an
inverter pair of repair (33 pins against the stitched tree's 24), in release 1.0's routed DEF as well.

.. image:: run18_final.png
