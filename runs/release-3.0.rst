Release 3.0: the 48 KB derivative
=================================

Release 3.0 of ``mcr`` is the 48 KB derivative, signed off as ``mcr-48k`` beside release 1.2 (``mcr``) and the
1.2 GHz grade (``mcr-1200``). It runs release 1.2's function at 941 ps at the slow corner with 12 banks, 384 cells
of eight flits and 20 macros, in its own outline of 292.032 x 194.670 um, from release 1.2's RTL with the bank count
set to 12 (frozen as of commit 599a34f, ``runs/rtl_freeze_48k.rst``) and its own synthesis and layout. Its figures
were recorded by run 37 (``runs/run36.rst``), after run 35's first pass (``runs/run35.rst``).

Release run
-----------

Release 3.0 is commit 9f7af40. A fresh clone of that commit, placed beside the project's own folder so that the
locked limits were found, with an empty build folder and an empty ``HOME`` (a shell started with only ``PATH``,
``HOME`` and ``FLOW_HOME`` set), ran::

    make signoff SIGNOFF_FLAGS=--release
    make views-48k

This is run 38. The first took 72.3 minutes (4,335 s) on ten cores and exited 0 with ``signoff: all three
products passed the sign-off command and every own check``. It signed off the three products one after another:

- Release 1.2: it rebuilt release 1.0's routed database, ran the ECO stages of releases 1.1 and 1.2, held the
  layout to ``signoff/mcr_eco2.frozen.toml``, and ran the sign-off command with ``signoff/mcr_eco2.toml`` and every
  own check.
- The grade: it synthesized the grade's RTL, ran its whole layout to GDS, checked the feed points, and ran the
  sign-off command with ``signoff/mcr_1200.toml`` and every own check.
- The derivative: it patched release 1.2's RTL to 12 banks, synthesized it, ran its whole layout to GDS, checked
  the feed points, and ran the sign-off command with ``signoff/mcr_48k.toml``, every own check and the reserve
  monitor's failing case.

All three commands ended ``SIGNOFF PASS`` with ``release: true``. Lock, goals and record were judged in each, the
derivative's record against run 37's figures and its die area against the locked goal of 57,000 um2. The
derivative's final DEF is byte for byte that of run 37.

``make views-48k`` (60 s) then built the derivative's views from the same database and ran the view check, which
passed. The built LEF and Liberty models equal the committed ones in ``d48k/views/``.

Verdicts::

    SIGNOFF PASS mcr: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS mcr-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mcr-48k: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Report lines of the derivative::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    PASS pool_reserve: the monitor reports the reserve refusing a credit at 10 banks
    PASS clock tree: slow corner, insertion 314.7 ps, skew 46.7 ps
    PASS clock tree: fast corner, insertion 216.0 ps, skew 50.1 ps
    hold-buffer area share: 3.38% (limit 10%), 3994 hold buffers of 331.4 um2 in 9806.2 um2 of standard cells
    SLVT cells share: 3.67% (limit 28%), 2582 SLVT cells of 70317 standard cells
    scan-shift PASS: build/d48k/flow/final.v (485d940be771, commit 9f7af40), 16 chains, 9133 scan flops
    idle-power PASS: idle 1.116 mW against busy 27.485 mW of standard cells, ratio 4.06% (limit 15%)
    shift-crossings: PASS
    views-check: every view agrees with the block

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (mcr)
     - Release 2.0 (mcr-1200)
     - Release 3.0 (mcr-48k)
   * - Setup slack, slow corner / hold slack, fast corner
     - +36.4 / +10.4 ps
     - +44.5 / +11.9 ps
     - +52.0 / +13.4 ps
   * - clk insertion / skew, slow corner
     - 293.0 / 34.7 ps
     - 305.6 / 37.5 ps
     - 314.7 / 46.7 ps
   * - clk insertion / skew, fast corner
     - 195.7 / 37.1 ps
     - 203.3 / 35.0 ps
     - 216.0 / 50.1 ps
   * - Clock edge at the registers, typical corner
     - 53.5 ps
     - 52.5 ps
     - 29.7 ps
   * - Hold buffers / SLVT cells
     - 3.88% / 7.11%
     - 5.26% / 4.79%
     - 3.38% / 3.67%
   * - Idle power against busy
     - 4.10%
     - 4.32%
     - 4.06%
   * - Power on the busy window
     - 141.9 mW
     - 152.8 mW
     - 152.4 mW
   * - Static IR drop, worst rail
     - 2.04%
     - 2.27%
     - 1.79%
   * - Routed standard cells, wire length
     - 65,588, 904,745 um
     - 68,907, 855,187 um
     - 70,317, 995,930 um
   * - Coverage of lines and branches, mutants caught (all, control)
     - 100% / 97.6%, 93.3% / 85.0%
     - 99.6% / 97.4%, 86.7% / 90.0%
     - 100% / 97.6%, 93.3% / 85.0%
   * - Die
     - 270.972 x 180.630 um (48,946 um2)
     - 270.972 x 180.630 um (48,946 um2)
     - 292.032 x 194.670 um (56,850 um2)

Routed DEFs
-----------

The release run rebuilt every release's routed DEF:

.. list-table::
   :header-rows: 1

   * - Release
     - Final DEF, sha256
     - Held to
   * - 1.0
     - 2f0b864241103cd37665ead207c33e3d8d2773de4088b360ae8b69af9eee7562
     - release 1.0's hash, by the ECO start of release 1.1
   * - 1.1
     - 03b4d226be83263cc9a572257ee5bb7a8f844352cd1763f61616d7662070e475
     - release 1.1's hash, by the ECO start of release 1.2
   * - 1.2
     - ab9b5119b3416c31b2a5e81b8e72406df5392cf94e80d5e98747f64c0a250bc9
     - the same DEF as ``make signoff`` at commit 248822f (integration notes); no run record before gives this hash
   * - 2.0
     - 01021987bbf2e810d45591e5f7490148f0964a3d6db7253403900e757a9f6359
     - run 33's (``runs/run33.rst``)
   * - 3.0
     - 10dd8cd97b43d5dc16059d99c1f86ca478c0bacd76e747f65b25665b7adddc10
     - run 37's (``runs/run36.rst``)

The flow scripts that runs 36 and 37 changed leave the releases' settings off, and release 1.0's and the grade's
flows rebuilt from them gave their recorded DEFs before the release run as well.

Not checked
-----------

The SRAM views are abstract and typical-only, so the SRAM paths, the macro power and the IR drop are estimates, and
the IR drop rests on the assumed bump plan, over the derivative's larger die. DRC ran on the windows that the
sign-off command draws. What stays open in release 3.0 is listed in the release notes.
