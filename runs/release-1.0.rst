Release 1.0: the release sign-off, SIGNOFF PASS under the release bars
=====================================================================

Release 1.0 of ``mcr`` is commit 21c1849. A fresh clone of that commit, placed beside the project's own
folder so that the locked limits were found, with an empty build folder and an empty ``HOME`` (a shell
started with only ``PATH`` set, as a new user's would be), ran::

    make signoff SIGNOFF_FLAGS=--release
    make views

The first took 35.7 minutes on eight cores. It rebuilt synthesis, the layout to GDS and the hand-off
views, then ran the whole sign-off command under the release bars and every own check. The command ended
``SIGNOFF PASS mcr: 30 passed``, with ``release: true`` and no check left unrun in its report, and with
frozen, antenna, levels and faults having nothing to judge. ``make views`` then rebuilt nothing and
repeated the view check in 1.2 minutes, which passed. The layout is that of runs 15 and 16 (the same final
DEF), and the built LEF and Liberty models equal the committed ones in ``views/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
   * - Setup slack, func, SS, routed and extracted
     - met at 941 ps
     - +36.5 ps
   * - Hold slack, worst (func and shift, FF)
     - met, 10 ps kept for the tile
     - +10.0 ps
   * - Static IR drop, VDD / VSS
     - at most 3%
     - 1.48% / 2.04%
   * - Core-clock insertion delay, slow / fast (own check)
     - at most 350 ps
     - 292.9 ps / 194.7 ps
   * - Core-clock skew, slow / fast (own check)
     - at most 80 ps
     - 37.9 ps / 36.1 ps
   * - Hold buffers, SLVT cells (own checks)
     - under 10%, at most 28%
     - 3.77%, 3.77%
   * - Standard-cell idle power (own check, TT)
     - at most 15% of full load
     - 4.10% (1.083 mW against 26.422 mW)
   * - Power on the busy window (TT), SRAM macros of it
     - none
     - 141.0 mW, 115.0 mW (estimate)
   * - Die area (locked goal)
     - at most 49,100 um2
     - 48,945.7 um2
   * - Cells after synthesis / routed
     - about 50,000
     - 51,636 standard cells and 18 macros / 63,002 standard cells
   * - Coverage, lines / branches
     - 90%
     - 100% / 97.6%
   * - Mutants, all / control
     - 26 of 30 / 14 of 20
     - 28 of 30 / 17 of 20
   * - DRC, LVS, router violations
     - clean
     - clean, 0

Report lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 5 s
    PASS  slack        45 of 45 items passed, 487 s
    PASS  drc          3 of 3 items passed, 1420 s
    PASS  ir           2 of 2 items passed, 1505 s
    PASS  mutants      2 of 2 items passed, 1506 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mcr: 30 passed; not applicable: frozen, antenna, levels, faults
    views-check: every view agrees with the block
    PASS clock tree: slow corner, insertion 292.9 ps, skew 37.9 ps
    PASS clock tree: fast corner, insertion 194.7 ps, skew 36.1 ps
    floorplan check: PASS
    scan-shift PASS: build/flow/final.v (28ca185fa5eb, commit 21c1849), 16 chains, 8473 scan flops
    reset-x PASS: build/flow/final.v (28ca185fa5eb, commit 21c1849), unknown_control_bits_at_start 46 of 46
    idle-power PASS: ... idle 1.083 mW against busy 26.422 mW of standard cells, ratio 4.10% (limit 15%)
    signoff: the sign-off command and every own check passed

The views of the release are those that ``doc/integration.rst`` (Hand-off views) lists, built into
``build/flow/views``. The worst path of each mode and corner is the one given in ``runs/run16.rst``, since
the layout and the constraints are the same.

Not covered: the DRC deck ran on 107 of the die's 532 windows, as the command draws them. The SRAMs are
abstract views with typical timing only, so their paths, the macro power and the IR figure are estimates,
and the IR figure rests on the assumed bump plan. The bank arbiter gives no bound on a read's wait when
three or more branches read one bank (interface specification, Service under contention). That is the
open design weakness of this release.

.. image:: run16_final.png
