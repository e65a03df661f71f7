Release 2.0: the 1.2 GHz grade
==============================

Release 2.0 of ``mcr`` is the 1.2 GHz grade, signed off as ``mcr-1200`` beside release 1.2 (``mcr``). It runs
release 1.2's function with the core clock at 833 ps at the slow corner, in release 1.2's outline and with its
pins, from the grade's own RTL (frozen at commit 3a68aa7), synthesis and layout. Its figures were recorded by run
33 (``runs/run33.rst``); runs 32 and 33 removed the route hold margin of 18 ps and hclk's padding that run 31 had
needed (``runs/run32.rst``).

Release run
-----------

Release 2.0 is commit db151ce. A fresh clone of that commit, placed beside the project's own folder so that the
locked limits were found, with an empty build folder and an empty ``HOME`` (a shell started with only ``PATH``
and ``FLOW_HOME`` set), ran::

    make signoff SIGNOFF_FLAGS=--release
    make views-1200

This is run 34. The first took 66.9 minutes on eight cores (4,016 s) and exited 0. It signed off both products
one after the other. For release 1.2 it rebuilt release 1.0's routed database, whose DEF had release 1.0's hash,
ran the ECO stages of releases 1.1 and 1.2, whose DEFs had their releases' hashes, and ran the sign-off command
under the release bars with ``signoff/mcr_eco2.toml`` and every own check. For the grade it synthesized the
grade's RTL, ran the whole layout to GDS, checked the IR feed points, and ran the sign-off command under the release
bars with ``signoff/mcr_1200.toml`` and every own check. Both commands ended ``SIGNOFF PASS`` with ``release:
true``, and lock, goals and record were judged, the grade's record against run 33's figures. The grade's final DEF
is byte for byte that of run 33 (sha256 01021987bbf2e810...), and release 1.2's that of run 25.

``make views-1200`` (77 s) then built the grade's views from the same database and ran the view check, which
passed. The built LEF and Liberty models equal the committed ones in ``grade/views/``, and the LEF equals release
1.2's (``eco2/views/mcr.lef``).

Report lines of the grade::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        45 of 45 items passed, 269 s
    PASS  drc          3 of 3 items passed, 780 s
    PASS  ir           2 of 2 items passed, 803 s
    PASS  mutants      2 of 2 items passed, 846 s
    PASS  exceptions   3 of 3 items passed, 963 s
    PASS  constrained  19 of 19 items passed, 963 s
    PASS  sdc          21 of 21 items passed, 964 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mcr-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    feeds: signoff/mcr.feeds.toml matches the layout
    PASS clock tree: slow corner, insertion 305.6 ps, skew 37.5 ps
    PASS clock tree: fast corner, insertion 203.3 ps, skew 35.0 ps
    PASS hold_share
    PASS slvt_share
    PASS scan_chains: 16 chains hold all 8642 scan flops; clk/rise 15 chains of 572 to 574, hclk/rise 1 chains of 54 to 54
    PASS scan_enable_tree: scan_en reaches all 8642 SE pins through 446 buffers
    scan-shift PASS: build/g1200/flow/final.v (b2ee0269c251, commit db151ce), 16 chains, 8642 scan flops
    reset-x PASS: build/g1200/flow/final.v (b2ee0269c251, commit db151ce), unknown_control_bits_at_start 46 of 46
    idle-power PASS: ... idle 1.335 mW against busy 30.882 mW of standard cells, ratio 4.32% (limit 15%)
    hclk->clk: 431 crossing endpoints, 431 pins named, 0 hold paths left
    clk->hclk: 34 crossing endpoints, 34 pins named, 0 hold paths left
    chain links: 8658, of which 8658 end a hold path without the exception and 8658 with it
    shift-crossings: PASS
    signoff-1200: the sign-off command and every own check passed
    views-check: every view agrees with the block

Report lines of release 1.2 in the same run::

    eco start: build/flow/final.def is release 1.0's routed DEF (sha256 2f0b8642...eee7562)
    eco start: build/eco/flow/final.def is release 1.1's routed DEF (sha256 03b4d226...070e475)
    eco frozen: signoff/mcr_eco2.frozen.toml matches the layout
    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mcr: 31 passed; not applicable: antenna, levels, faults
    views-check: every view agrees with the block
    signoff-1.2: the sign-off command and every own check passed
    signoff: both products passed the sign-off command and every own check

Releases 1.0 and 1.1 under their own names
------------------------------------------

Each earlier release is now judged against the figures recorded at its own release, under its own name in
``runs/signoff.csv`` (``mcr-1.0`` with the rows of commit 21c1849, ``mcr-1.1`` with those of commit f2897b5).
Both were run at commit f09a73f in the project's folder, on eight cores, from an empty build folder:

- ``make signoff-1.1`` rebuilt release 1.0's routed database (DEF sha256 2f0b8642...eee7562, release 1.0's) and
  release 1.1's ECO (DEF sha256 03b4d226...070e475, release 1.1's). The sign-off command ended ``SIGNOFF PASS
  mcr-1.1: 31 passed`` with its record judged (22 of 22). Every own check passed except the floorplan check on
  the scan-enable tree, which release 1.1 is known to miss, so the target exited 2, as it must::

      PASS  lock         2 of 2 items passed, 1 s
      PASS  record       22 of 22 items passed, 0 s
      SIGNOFF PASS mcr-1.1: 31 passed; not applicable: antenna, levels, faults
      FAIL scan_enable_tree: net net10237 of the scan_en tree drives 33 pins
      signoff: failed: flow-check

- ``make signoff-1.0`` then signed off release 1.0 on the same routed database and exited 0::

      PASS  lock         3 of 3 items passed, 1 s
      PASS  record       22 of 22 items passed, 0 s
      SIGNOFF PASS mcr-1.0: 30 passed; not applicable: frozen, antenna, levels, faults
      signoff: the sign-off command and every own check passed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 25, 941 ps)
     - Grade, run 31
     - Release 2.0 (run 33, repeated by run 34)
   * - Setup slack, functional mode, SS / TT / FF
     - +36.4 / +262.4 / +305.7 ps
     - +43.4 / +164.8 / +206.2 ps
     - +44.5 / +146.8 / +191.4 ps
   * - Hold slack, both modes, FF / TT / SS
     - +10.4 / +17.8 / +21.1 ps
     - +13.2 / +19.0 / +23.0 ps
     - +11.9 / +17.0 / +15.1 ps
   * - Hold buffers, area share
     - 3.88%
     - 7,064, 5.84%
     - 6,210, 5.26%
   * - SLVT cell share
     - 7.11%
     - 3.32%
     - 4.79%
   * - Cells after synthesis / routed standard cells
     - 52,054 / 65,588
     - 55,101 / 69,537
     - 55,101 / 68,907
   * - Power on the busy window (TT), SRAM macros of it
     - 141.9 mW, 115.0 mW
     - 152.1 mW, 122.2 mW
     - 152.8 mW, 122.2 mW
   * - Standard-cell idle power against busy (TT)
     - 4.10%
     - 4.15%
     - 4.32%
   * - Static IR drop, VDD / VSS
     - 1.48% / 2.04%
     - 1.75% / 2.39%
     - 1.87% / 2.27%
   * - clk insertion / skew, slow
     - 293.0 / 34.7 ps
     - 295.7 / 44.2 ps
     - 305.6 / 37.5 ps
   * - clk insertion / skew, fast
     - 195.7 / 37.1 ps
     - 192.4 / 34.1 ps
     - 203.3 / 35.0 ps
   * - hclk insertion, slow / fast
     - 139.2 / 81.1 ps (run 16)
     - 287.0 / 161.4 ps
     - 164.6 / 100.7 ps
   * - Clock pad buffers, clk / hclk
     - not recorded
     - 115 / 52
     - 171 / 48
   * - Head latency / fanout-4 rate (locked bench)
     - 7 cycles / 1,000
     - 7 cycles / 1,000
     - 7 cycles / 1,000
   * - Coverage, lines / branches; mutants caught, all / control
     - 100% / 97.6%; 28 of 30, 17 of 20
     - 99.6% / 97.4%; 26 of 30, 18 of 20
     - 99.6% / 97.4%; 26 of 30, 18 of 20
   * - Signal pins where release 1.2 has them
     - all
     - not compared
     - all 1,456 (LEF identical)

What failed or was not checked
------------------------------

- Nothing failed in the release run. Before it, run 33's own floorplan check stopped on a chain link through a
  clock inverter that it did not follow, and was mended (``runs/run33.rst``).
- ``make shift-crossings-1200-fails`` and ``views-check-fails`` were not part of the release run. The first ran
  at commit cdb7115 on the trial layout of run 32, and both altered copies failed as they must.
- The DRC deck ran on the windows that the sign-off command draws. The SRAMs are abstract views with typical
  timing only, so their paths, the macro power and the IR figure are estimates, and the IR figure rests on the
  assumed bump plan.
- Hold at the fast corner keeps 1.9 ps over the 10 ps kept for the tile.
