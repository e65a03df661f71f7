Release 1.1: the bank arbiter ECO, release sign-off
===================================================

Release 1.1 of ``mcr`` is commit f2897b5. A fresh clone of that commit, placed beside the project's own
folder so that the locked limits were found, with an empty build folder and an empty ``HOME`` (a shell
started with only ``PATH`` set), ran::

    make signoff SIGNOFF_FLAGS=--release
    make views

This is run 24. The first took 26.9 minutes on eight cores (1,616 s). It rebuilt release 1.0's routed
database, whose DEF had release 1.0's hash, synthesized the patched RTL, ran the ECO stages to the ECO's GDS
(the routing stage 371 s, the repair 41 s), checked the IR feed points and the committed [frozen] table, ran the whole
sign-off command under the release bars with ``signoff/mcr_eco.toml``, and then every own check. The
command ended ``SIGNOFF PASS mcr: 31 passed``, with ``release: true`` and the lock, goals, frozen and record
judged against the figures that run 23 recorded; antenna, levels and faults had nothing to judge. The final
DEF is byte for byte that of run 23. Of the own checks, one failed, as in run 23: the floorplan check's scan
enable fanout, so ``make signoff`` exited 2 (``signoff: failed: flow-check``). Every other own check
passed, the ECO check among them. ``make views`` then repeated the view check, which passed, and the built
LEF and Liberty models equal the committed ones in ``eco/views/``.

Report lines::

    eco start: build/flow/final.def is release 1.0's routed DEF (sha256 2f0b8642...eee7562)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 199 s
    PASS  electrical   13 of 13 items passed, 205 s
    PASS  slack        45 of 45 items passed, 215 s
    PASS  frozen       6 of 6 items passed, 282 s
    PASS  lvs          7 of 7 items passed, 405 s
    PASS  ir           2 of 2 items passed, 738 s
    PASS  drc          3 of 3 items passed, 754 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mcr: 31 passed; not applicable: antenna, levels, faults
    PASS moved: no released cell moved
    PASS scope: all 2303 removed and 0 resized cells lie in the released cones of the change
    PASS rerouted: 23870 rerouted nets, 5806 of the patch and 18064 neighbours within 10 um of a patch cell
    views-check: every view agrees with the block
    PASS clock tree: slow corner, insertion 293.1 ps, skew 34.7 ps
    PASS clock tree: fast corner, insertion 195.8 ps, skew 37.2 ps
    PASS hold_share
    PASS slvt_share
    PASS scan_chains: 16 chains hold all 8633 scan flops; clk/rise 15 chains of 571 to 572, hclk/rise 1 chains of 54 to 54
    FAIL scan_enable_tree: net net10237 of the scan_en tree drives 33 pins
    scan-shift PASS: build/eco/flow/final.v (2835ce3e8124, commit f2897b5), 16 chains, 8633 scan flops
    reset-x PASS: build/eco/flow/final.v (2835ce3e8124, commit f2897b5), unknown_control_bits_at_start 46 of 46
    idle-power PASS: ... idle 1.119 mW against busy 27.310 mW of standard cells, ratio 4.10% (limit 15%)
    signoff: failed: flow-check

Frozen figures against release 1.0's routed database (ports, pins, pin order, outline and placement kept):
cells_added 4,639, cells_removed 2,303, cells_resized 0, cells_moved 0, nets_rerouted 25,932. The removed
cells all lie in the released fan-in cones of the arbiter endpoints that the change names, and no released
cell moved. The ECO check counts 23,870 nets rerouted, all of them nets of the patch (5,806) or neighbours
whose wiring lies within 10 um of a patch cell (18,064); the routing stage kept the wires of the 34,727
released nets farther than 3 um from the patch and had them give way last (``runs/eco_trials.rst``). The
added cells are the patch's 4,624, five slew buffers and 10 hold pads on released scan links whose hold
the ECO had made worse (``runs/run20.rst``, ``runs/run23.rst``).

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
     - +36.5 ps / +261.9 ps / +305.7 ps
   * - Setup slack, shift, SS
     - not kept
     - +6,072.8 ps
   * - Hold slack, worst, FF (func and shift) / SS
     - +10.0 ps / +21.5 ps
     - +10.4 ps / +21.0 ps
   * - Power on the busy window (TT), SRAM macros of it
     - 141.0 mW, 115.0 mW
     - 141.9 mW, 115.0 mW (estimate)
   * - Static IR drop, VDD / VSS
     - 1.48% / 2.04%
     - 1.48% / 2.04%
   * - Cells after synthesis / routed standard cells / registers
     - 51,636 / 63,002 / 8,475
     - 52,054 / 65,338 / 8,635
   * - clk insertion delay, slow / fast (own check)
     - 292.9 ps / 194.7 ps
     - 293.1 ps / 195.8 ps
   * - clk skew, slow / fast (own check)
     - 37.9 ps / 36.1 ps
     - 34.7 ps / 37.2 ps
   * - Standard-cell idle power against busy (TT, own check)
     - 4.10% (1.083 / 26.422 mW)
     - 4.10% (1.119 / 27.310 mW)
   * - Hold-buffer area share / SLVT cell share (own checks)
     - 3.77% / 3.77%
     - 3.89% / 7.14%
   * - Wire length
     - 826,222 um
     - 902,651 um

Not covered: the DRC deck ran on the windows that the command draws, not on the whole die. The SRAMs are
abstract views with typical timing only, so their paths, the macro power and the IR figure are estimates,
and the IR figure rests on the assumed bump plan. The floorplan check's scan enable fanout is missed on an
inverter pair of repair (33 pins against the stitched tree's 24), in release 1.0's routed DEF as well.

Earlier release runs
--------------------

Two release runs of release 1.1 came before this one, each ending ``SIGNOFF PASS mcr: 31 passed`` under
``--release``, and both are replaced by it:

- Run 19, at commit 9816cf3. Its ECO routed the whole block again on the frozen placement (trial 8), so 907
  of its 35,083 rerouted nets lay farther than 10 um from any patch cell and the ECO check failed. Setup at
  the slow corner +31.3 ps, hold at the fast corner +10.2 ps.
- Run 22, at commit b873ddc, on run 21's layout. The ECO check passed (23,878 nets rerouted), setup +36.5 ps,
  hold +10.4 ps, but 5 of its 15 hold pads stood on scan links whose hold the ECO had not made worse.

.. image:: run23_final.png
