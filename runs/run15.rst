Run 15: whole sign-off from a clean checkout, SIGNOFF PASS
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone at commit 85da540 with an empty build folder:
synthesis, the layout to GDS, the feed-point check, the whole sign-off command, and the own checks. The
layout is the one of run 14 (the flow repeats exactly at eight threads), and the testbench now catches 26 of
30 mutants. The command ended ``SIGNOFF PASS mcr: 27 passed``, with lock, frozen, antenna, rebuilt, levels,
faults and record not applicable (the clone's folder had no locked limits beside it to compare, and
``--record`` writes ``runs/signoff.csv`` rather than comparing it). The whole target took 28 minutes.

Every own check passed but one, which could not run: ``idle-power`` started its simulations inside its
folder with paths relative to the repository. After the fix (paths made absolute) it ran in the same
clone on the same netlist and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
   * - Setup slack, func, SS / hold slack, worst (FF)
     - +36.5 ps / +10.0 ps
   * - IR drop, VDD / VSS
     - 1.48% / 2.04%
   * - Power on the busy window (TT), macros of it
     - 141.0 mW, 115.0 mW
   * - Mutants, all / control
     - 26 of 30 / 17 of 20
   * - Coverage, lines / branches
     - 100% / 97.6%
   * - Insertion delay, skew (own check)
     - 292.9 ps, 37.9 ps
   * - Hold buffers, SLVT cells (own checks)
     - 3.77%, 3.77%
   * - Idle standard-cell power (own check)
     - 1.083 mW against 26.422 mW busy, 4.10%
   * - Scan shift, four-state reset (own checks)
     - 16 chains of 54 to 562 flops pass; 46 of 46 control bits known after reset
   * - Wire length, vias, router violations
     - 826,222 um, 706,860, 0

Report lines::

    SIGNOFF PASS mcr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS clock tree: insertion 292.9 ps, skew 37.9 ps
    scan-shift PASS: build/flow/final.v (28ca185fa5eb, commit 85da540), 16 chains, 8473 scan flops
    reset-x PASS: build/flow/final.v (28ca185fa5eb, commit 85da540), unknown_control_bits_at_start 46 of 46
    idle-power PASS: final.v (28ca185fa5eb, commit 85da540), idle 1.083 mW against busy 26.422 mW of standard cells, ratio 4.10% (limit 15%)

Not covered by this run: the lock check, which passes in the repository's own place; the DRC deck, which
ran on 107 of the die's 532 windows as the command draws them; and the SRAMs, which are abstract views,
so their timing, power and IR figures are estimates.

.. image:: run15_final.png

.. image:: run15_congestion.png
