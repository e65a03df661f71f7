Release notes
=============

Polokwane-MCR was released three times at 1.0625 GHz before the port mends. Release 1.0 is the first
implementation, and releases 1.1 and 1.2 are each an ECO on the routed database of the release before them. Release
2.0 is the 1.2 GHz grade, a new implementation of release 1.2's function in the same outline and with the same pins.
Release 3.0 is the 48 KB derivative, release 1.2's function with 12 banks at 1.0625 GHz, a new implementation in its
own outline. Releases 1.3, 2.1 and 3.1 take two port mends into each of these three products, each as a new layout.
Every figure below names the run that made it, and the run records hold the full reports. The present targets and
figures are on the `front page <../README.md>`__ of the repository.

Releases 1.3, 2.1 and 3.1 (the port mends)
------------------------------------------

Two defects at the ports were found in release 1.2's RTL and in the grade's, and so in every product:

- A head flit with no credit was taken when it arrived at the edge that registered its VC's next credit. Admission
  counted the credit as outstanding from the edge that loads the ``in_credit`` register, one edge before the
  upstream samples it, so the head was taken instead of dropped as ``NO_CREDIT``, and the upstream was then given
  one credit more than the block counted. The ingress now sees the count less the credit being driven (commit
  163c8a3, design specification, Admission).
- A lone branch draining one VC lost a cycle in every round after the first. A store read that came before its
  word's second slot was written brought one descriptor, and the next read waited until it had been taken. A VC
  whose cached descriptors all go at an edge now reads the slot after them at that edge (commit 163c8a3, design
  specification, Branch). In the grade the slots behind each VC's read are counted ahead of the read order (commit
  5269b56), which kept its new worst path, the store read, at +30.5 ps at sign-off.

``make port-cases`` runs a directed case for each (``tests/cases/tb_credit_edge.sv``, ``tb_lone_drain.sv``) on all
four products, and ``make port-cases-before`` sees each fail on copies with its mend taken out. No port, register
or outline changed. The interface specification now says from which edge a credit is outstanding and gives five
more rules that a testbench needed (commit b3505bd), and the span of its egress rate (commit 9deca10).

Each product was laid out anew from its mended RTL, as releases 2.0 and 3.0 were. A functional ECO on release 1.2's
database, itself two ECOs deep, would have had to patch the admission and all eight branches. Release 1.3 has a make
include of its own (``r13/r13.mk``) and takes the grade's and the derivative's flow settings and release 1.2's
abstract as pin template (``flow/r13.tcl``), and its LEF is identical to release 1.2's. The grade's LEF is identical
to release 1.2's as before. The ECO stages of releases 1.1 and 1.2 stay in ``eco/`` and ``eco2/`` and run only at
commit 403f519 (README, Using the repository).

The derivative's first layout after the mends placed its pins by its own rules again, and 1,112 of the 1,458 pins
in its LEF moved within their groups, so a tile built for release 3.0 would have had to route its links again. Its
floorplan now takes release 3.0's committed abstract as pin template (commit de9a0f3). Detailed routing then took a
request path from a branch to a bank's arbiter from +33.2 ps to +26.9 ps, where sign-off gave it +45.6 ps, and the
view check, which holds our timer's worst slack to within 2% of the period of sign-off's, failed by 0.3 ps. The ECO
on the derivative's routed database now repairs setup to 35 ps before it repairs hold (commit cf52003).

Mutant 1200-3 of the grade's draw, a front that takes one descriptor where it should take two, no longer costs a
start, because the store read now goes out at the edge where the cached descriptors are taken, and
``tb_store_refill`` missed it at the ports. The mutant still delays a packet by a cycle in the locked bench's
``stall`` run, beside the unmutated grade. The case now also checks inside every branch that such a front holds two
descriptors after the edge, and catches 1200-3 again (commit 2458d6c).

Release 3.1 was signed off on run 44's layout by run 47 (`Run 47 <../runs/run47.rst>`__): ``SIGNOFF PASS
mcr-48k``, with 100% of lines and 97.6% of branches covered and 28 of 30 mutants caught over all modules and 17 of 20
in control logic. In the locked bench's ``write_vs_read`` run, the rounds of three, four, five and eight readers whose
heads share one bank had longest gaps of 4, 6, 10 and 14 idle cycles, and 14 with writes, within the bound of 28
cycles. The draw's survivors are the changes that release 1.2's draw left (19, 29, 93, 94 and 100). ``make
counter-case-mutant`` catches 100 on a copy of the derivative's RTL, and ``make cases-48k-lockstep`` runs the other
four beside its RTL under the locked bench with no output differing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 25)
     - Release 1.3 (run 42)
     - Release 2.0 (run 33)
     - Release 2.1 (run 43)
     - Release 3.0 (run 37)
     - Release 3.1 (runs 44, 47)
   * - Sign-off
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - Setup slack, SS / hold slack, FF
     - +36.4 / +10.4 ps
     - +38.5 / +12.7 ps
     - +44.5 / +11.9 ps
     - +30.5 / +12.0 ps
     - +52.0 / +13.4 ps
     - +48.3 / +13.2 ps
   * - clk insertion / skew, SS
     - 293.0 / 34.7 ps
     - 289.6 / 44.3 ps
     - 305.6 / 37.5 ps
     - 298.4 / 45.3 ps
     - 314.7 / 46.7 ps
     - 317.1 / 44.0 ps
   * - clk insertion / skew, FF
     - 195.7 / 37.1 ps
     - 192.0 / 35.0 ps
     - 203.3 / 35.0 ps
     - 192.2 / 25.3 ps
     - 216.0 / 50.1 ps
     - 217.3 / 44.8 ps
   * - Hold buffers / SLVT cells
     - 3.88% / 7.11%
     - 3.33% / 4.27%
     - 5.26% / 4.79%
     - 4.99% / 3.79%
     - 3.38% / 3.67%
     - 4.30% / 3.93%
   * - Power on the busy window
     - 141.9 mW
     - 140.6 mW
     - 152.8 mW
     - 152.2 mW
     - 152.4 mW
     - 153.3 mW
   * - IR drop VDD / VSS
     - 1.48% / 2.04%
     - 1.45% / 2.05%
     - 1.87% / 2.27%
     - 1.69% / 2.27%
     - 1.63% / 1.79%
     - 1.63% / 1.79%
   * - Routed standard cells
     - 65,588
     - 64,196
     - 68,907
     - 69,718
     - 70,317
     - 72,404
   * - Mutants caught, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20

Release run 48 ran ``make signoff`` from a fresh clone of commit 3516afe with an empty build folder and HOME, in
67 minutes: each final DEF came out byte for byte as in runs 42, 43 and 44, the record check held every main figure
to runs 42, 43 and 47, and all three products ended ``SIGNOFF PASS`` with every own check. ``make signoff
SIGNOFF_FLAGS=--release`` then passed on the same layouts (`release record <../runs/release-1.3.rst>`__).

CI now builds release 1.3's layout through detailed placement in place of release 1.0's, and adds the port cases
and their failing copies, both egress-rate targets and the one-bank case with its failing runs, 19 steps in all. A
fresh clone of commit 3516afe with an empty HOME passed all 19 in 27 minutes 23 seconds.

Open in releases 1.3, 2.1 and 3.1:

- The requirements ask one flit per branch per cycle out, given credits, and no product meets it. A branch that
  reads stored packets while a write stream passes through its banks loses two cycles for each held write that goes
  ahead of one of its reads: 384 flits took up to 386 cycles on every product, 48 one-flit packets up to 54 cycles
  (0.889) on releases 1.3 and 2.1 and 52 (0.923) on release 3.1, and 64 up to 70 (0.914) and 68 (0.941)
  (`egress rate <../runs/egress_rate.rst>`__). The interface specification promises 0.95 flits a cycle over drains
  of 384 flits or more. A reader with nothing written keeps one flit a cycle.
- Release 2.1's setup slack fell from +44.5 to +30.5 ps. Its worst paths now run through the store read, from the
  cached halves through the read order to the descriptor store's address (`Runs 42 to 45 <../runs/run42.rst>`__).
- clk's skew is 44.3 ps at the slow corner on release 1.3 and 44.8 ps at the fast corner on release 3.1, within 80 ps.
- The SRAM paths, macro power and IR drop are estimates, as before, and DRC ran on the windows that the sign-off
  command draws.

The low-power version, in progress
----------------------------------

``mcr-lp`` is release 1.2's function, ports, outline and pins at 1.0625 GHz with a clock gate at every macro clock
pin and a quiet write bus (specification, The low-power version). It is a new implementation, signed off as
``mcr-lp`` against its own locked limits, whose one new goal is ``power_mw`` at most 115 mW on the workload's busy
window. It is not a release yet, and ``make signoff`` does not include it; ``make signoff-lp`` signs it off alone.

Its RTL was frozen as of commit 0b2bb24 (`RTL freeze of the low-power version <../runs/rtl_freeze_lp.rst>`__), and
commit 163c8a3 took the port mends into it, with the queue read gate's cover widened to the store read that now goes
out at the edge where a VC's cached descriptors are taken. Its figures are those of run 45 on that RTL (`Runs 42 to
45 <../runs/run42.rst>`__), recorded under ``mcr-lp`` in ``runs/signoff.csv``: ``SIGNOFF PASS mcr-lp`` with every
own check, 91.3 mW against release 1.3's 140.6 mW, setup +42.0 ps at the slow corner, hold +10.9 ps at the fast
corner, clk insertion and skew 299.8 and 43.3 ps at the slow corner, IR drop 0.96% and 1.23%, hold buffers 2.98%
and SLVT cells 5.82%. The port cases, the egress rate and the one-bank case run on it as on the releases.

History:

- The census of release 1.2's power (`Run 39 <../runs/run39.rst>`__) found 45.7 mW on the queue macros' 16 clock
  pins, which ran every cycle while the workload's busy window never wrote or read a queue, 8.1 mW on the bank clock
  pins, and no energy booked on the macros' bus pins, so the plan's 8.4 mW for the write bus is not in the figure.
- Run 39 at commit 6a45ce7 was the first full pass: ``SIGNOFF PASS mcr-lp`` at 91.256 mW, with every own check once
  the idle-power check ran its bench without the gating assertion.
- The bench showed the queue read gate open while a VC waited for credits. Commit 0b2bb24 narrowed its cover, and
  run 40 repeated the sign-off on the new RTL; its own checks passed once a target that had written release 1.2's
  sources from the version's file list was made to read the layout as it stands.
- Run 41 repeated run 40 from a fresh clone of commit d667698 with an empty build folder and HOME: the same final
  DEF, ``SIGNOFF PASS mcr-lp`` with the record judged against run 40, and every own check, in 21.8 minutes.
- CI now also runs the version's design and bench checks, its bench with the gating assertion, its early sign-off
  and its directed cases. A fresh clone with an empty HOME passed all 15 steps in 22 minutes 40 seconds, against
  about 16 minutes before; nothing was moved out of CI.
- Run 45 laid it out again after the port mends: the same power, 7.6 ps less setup slack and 2.1 ps less hold slack
  at the fast corner than run 40.

Closed: the power goal, every target of release 1.3 on its own layout but the egress rate, the gating assertion in every run of the
bench with its failing case, and design review rows 22 to 25.

Open:

- The per-branch egress rate falls short of one flit a cycle, as in the releases (Releases 1.3, 2.1 and 3.1).
- The hand-off views of ``mcr-lp`` were not built, so its LEF has not been compared with release 1.2's. Every
  signal pin was placed from release 1.2's abstract, and the floorplan check passed on the final DEF.
- The gating assertion binds into the design, which the sign-off's design check refuses, so it runs in our own bench
  targets and CI, not in the sign-off's bench or mutant draw. Survivors 19, 29 and 102 of the draw are caught only
  there and by ``tb_quiet_gates``.
- A queue gate opens on a cover, not on the exact enable: under backed-up traffic the read gate opens about 16%
  more often than the store is read (``stall``), and for a VC whose credits are too few for its head packet.
- The power figures rest on typical-only SRAM views and the specification's per-macro IR figures, so they are
  estimates, as release 1.2's are.

Release 3.0 (48 KB derivative)
------------------------------

Release 3.0 is the derivative ``mcr-48k``: release 1.2's function with the planned 12 banks, 384 cells of eight
flits (48 KB) and 20 macros, laid out from its own synthesis in its own outline (specification, The 48 KB
derivative). It is commit 9f7af40. Its RTL is release 1.2's with the bank count set to 12 by ``d48k/rtl.patch``,
frozen as of commit 599a34f (`RTL freeze of the derivative <../runs/rtl_freeze_48k.rst>`__). Its figures are those
of run 37 at commit 0d7d1c4 (`Runs 36 and 37 <../runs/run36.rst>`__), recorded under ``mcr-48k`` in
``runs/signoff.csv``, and its release run 38 repeated them on the same final DEF (`release record of release 3.0
<../runs/release-3.0.rst>`__). It is signed off as ``mcr-48k`` beside release 1.2 and the grade, and ``make
signoff`` signs off all three, one after another.

History:

- Run 35 at commit c021e77 was the first full pass (`Run 35 <../runs/run35.rst>`__). The outline came from the
  first synthesis (57,211 cells): die 292.032 x 194.670 um, core at 48.0%, six mirrored pairs of banks. Placed
  timing was +5.1 ps before the tree, so neither the floorplan nor the RTL changed for timing, and the read crossbar
  needed no register. The shift mode took the 1.2 GHz grade's exception on the functional crossings
  (``constraints/shift_48k.sdc``, checked by ``make shift-crossings-48k``). Run 35 signed off with every own check
  but left three clock figures close to their limits.
- The pool's reserve, which no run reaches at 384 cells, is held by a monitor in every run of the bench (``make
  reserve-bound-48k``), and mutant 100 of release 1.2's draw by a directed case (``make counter-case-mutant``).
  The widths that the bank count sets are checked by the linter against release 1.2's (``make width-check-48k``).
- Runs 36 and 37 closed the clock margins at their causes. The balancing pads that ended the reclaimer's subtrees
  past the latest unpadded sink are trimmed, the inferred gates whose registers spread over 40 um drive them
  through one buffer at their centre, and the scan chains are stitched again after the tree in leaf order. Run 37
  also raised the setup repair margins, after run 36 had lost 10.8 ps of setup slack on an event counter.
- The hand-off views were built from run 37 (``make views-48k``). The LEF is unchanged from run 35, and the LEF
  and timing models are committed in ``d48k/views/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 25)
     - Derivative, run 35
     - Release 3.0 (run 37)
   * - clk insertion / skew, slow corner
     - 293.0 / 34.7 ps
     - 334.4 / 45.1 ps
     - 314.7 / 46.7 ps
   * - clk insertion / skew, fast corner
     - 195.7 / 37.1 ps
     - 217.1 / 34.3 ps
     - 216.0 / 50.1 ps
   * - Clock edge at the registers, typical corner
     - 53.5 ps (``make signoff`` at 248822f)
     - 57.6 ps
     - 29.7 ps
   * - Hold buffers, share of cell area
     - 3.88%
     - 5.94% (7,426)
     - 3.38% (3,994)
   * - Setup slack, slow corner / hold slack, fast corner
     - +36.4 / +10.4 ps
     - +40.7 / +13.6 ps
     - +52.0 / +13.4 ps
   * - SLVT cells / idle power against busy
     - 7.11% / 4.10%
     - 3.31% / 4.20%
     - 3.67% / 4.06%
   * - Power on the busy window / IR drop VDD, VSS
     - 141.9 mW / 1.48%, 2.04%
     - 153.2 mW / 1.63%, 1.79%
     - 152.4 mW / 1.63%, 1.79%
   * - Routed standard cells / die
     - 65,588 / 48,946 um2
     - 73,942 / 56,850 um2
     - 70,317 / 56,850 um2

Open in release 3.0:

- clk's skew at the fast corner grew from 34.3 to 50.1 ps, within the 80 ps limit. The trim levels the padded
  subtrees at the slow corner, and at the fast corner the pads speed up more than the long wires of the east
  branches, so the padded event counters near the clock pin come earliest.
- The SRAM inputs still take about 1,400 hold buffers, because their clock pins come as late as the registers that
  launch into them. Hanging them higher in the tree cut the hold buffers to 2.64% but cost insertion delay or SRAM
  clock edges, so it was not taken (runs 36 and 37, attempts H to J).
- The derivative's coverage and mutant draw run in its sign-off, not in CI. A mutant that removed the pool's
  reserve would survive the bench at 384 cells; the monitor is the evidence that those states are never reached.
- The width check compares the linter's warnings at 12 banks with release 1.2's, so a width narrowed consistently
  from end to end would pass it.
- The SRAM paths, macro power and IR drop are estimates, the IR drop on the assumed bump plan over the larger die,
  and DRC ran on the windows that the sign-off command draws.

Release 2.0 (1.2 GHz grade)
---------------------------

Release 2.0 is the 1.2 GHz grade, commit db151ce. Its RTL is the grade's, frozen at commit 3a68aa7, and its
figures are those of run 33 at commit def0128, which its release run 34 repeated on the same final DEF
(`release record of release 2.0 <../runs/release-2.0.rst>`__). It is signed off as ``mcr-1200`` beside release 1.2
(``mcr``), and ``make signoff`` signs off both, one after the other.

After the RTL freeze, three things changed in the flow and the constraints, none in the RTL:

- The grade's shift mode (``constraints/shift_1200.sdc``) takes the hold check off the 465 functional crossing
  endpoints between ``clk`` and ``hclk``, by name, since no shift cycle captures them. ``make
  shift-crossings-1200`` shows from the timer that the exception names exactly those endpoints and no chain link.
  ``hclk``'s tree then took its own length again, 164.6 ps at the slow corner against run 31's 287.0 ps
  (`Run 32 <../runs/run32.rst>`__).
- The hold margin on the global routes went back from 18 ps to 14 ps, and the ECO on the routed database repairs
  hold to 12 ps in the functional mode as well as the shift mode. The hold buffers fell from 7,064 (5.84%) in run
  31 to 6,210 (5.26%) in run 33.
- The floorplan takes release 1.2's committed abstract as its pin template, so the grade's LEF is identical to
  release 1.2's. Run 32 had 1,289 of the 1,456 signal pins elsewhere (`Run 33 <../runs/run33.rst>`__).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 25)
     - Grade, run 31
     - Release 2.0 (run 33)
   * - Core clock period at the slow corner
     - 941 ps
     - 833 ps
     - 833 ps
   * - Setup slack, functional mode, SS
     - +36.4 ps
     - +43.4 ps
     - +44.5 ps
   * - Hold slack, both modes, FF
     - +10.4 ps
     - +13.2 ps
     - +11.9 ps
   * - Hold buffers, area share / SLVT share
     - 3.88% / 7.11%
     - 7,064, 5.84% / 3.32%
     - 6,210, 5.26% / 4.79%
   * - Routed standard cells
     - 65,588
     - 69,537
     - 68,907
   * - Power on the busy window (TT)
     - 141.9 mW
     - 152.1 mW
     - 152.8 mW
   * - Static IR drop, VDD / VSS
     - 1.48% / 2.04%
     - 1.75% / 2.39%
     - 1.87% / 2.27%
   * - clk insertion, slow / fast
     - 293.0 / 195.7 ps
     - 295.7 / 192.4 ps
     - 305.6 / 203.3 ps
   * - hclk insertion, slow / fast
     - 139.2 / 81.1 ps (run 16)
     - 287.0 / 161.4 ps
     - 164.6 / 100.7 ps
   * - Signal pins where release 1.2 has them
     - all
     - not compared
     - all 1,456

What the tile must change to take the grade is in the integration notes, section Release 2.0, the 1.2 GHz grade.

Open at release 2.0:

- Hold at the fast corner keeps 1.9 ps over the 10 ps kept for the tile (scan_in[7] into the ingress chain, run
  33).
- The hold-buffer share (5.26%) stays above release 1.2's 3.88%, and the ECO on the routed database adds about
  1,800 cells.
- The crossing exception names its pins by pattern, and the error registers' pattern rests on the cell suffix that
  synthesis gives. The listing fails if a new netlist moves a pin in or out of it.
- ``make shift-crossings-1200-fails`` needs a routed layout, so CI does not run it.
- The grade's five mutant survivors that no port reaches stay listed in `Directed cases
  <../tests/cases/README.rst>`__.
- The SRAM views are abstract and typical-only, so the SRAM paths, the power and the IR drop are estimates, and
  the IR drop rests on the assumed bump plan. The DRC deck runs on the windows that the sign-off command draws.

The 1.2 GHz grade before its release
------------------------------------

The grade runs release 1.2's function at 1.2 GHz (833 ps at the slow
corner). Its RTL is the full tree in ``grade/rtl/``, its constraints are
``constraints/func_1200.sdc``, its layout settings ``flow/grade_1200.tcl``
are read over the release's, and its sign-off configuration is
``signoff/mcr_1200.toml`` (``mcr-1200``, with the locked limits).
``grade/grade.mk`` and ``grade/cases.mk`` hold its targets, which all build
under ``build/g1200``:

- ``make census-1200`` and ``census-1200-routed`` time every endpoint and sort
  the failing ones into classes.
- ``place-1200`` and ``flow-1200`` run the layout.
- ``bench-1200``, ``case-1200``, ``cases-1200``, ``cases-1200-mutants`` and
  ``arbiter-bound-1200`` run the bench, the directed cases and the proof of a
  read's wait.
- ``rtl-diff-1200`` shows the RTL's difference from release 1.2's by unit.
- ``own-checks-1200`` runs the own checks alone, and ``signoff-1200`` runs the
  sign-off command in both modes and every own check.

We started with a census of release 1.2's RTL at 833 ps (run 27, recorded
with commit e2846b5). At placement 65 of 25,651 endpoints failed, the worst
by 56.9 ps, and 60 of them ran from the bank grant into the branch's
next-state logic. The admission loop had +41.6 ps.

Three RTL changes followed, one commit per census class, and each left every
port cycle for cycle as in release 1.2. In c2fd6dc the branch prepares its
next state for both outcomes of the read in flight. In a84d69b the reclaimer
registers its per-VC release counts. In 3a68aa7 the event counters carry in
16-bit halves. The admission loop stays a single cycle.

The first full pass (run 29, on the grade's RTL at commit df94e65) failed
sign-off on the crossings from hclk into clk (-162.4 ps) and on scan_mode's
slew, and it failed the own check on insertion delay (371.1 ps). Synthesis
gave 55,101 cells, against release 1.2's 52,054 in run 25. The causes lay in
the layout flow. Shift-mode hold padding sat on the crossings, scan_mode's
nets had no slew repair, and wide clock gates had extra trees under them.
Runs 30 (commit 619f72f) and 31 (commit bdf479b) fixed these in the flow with
the RTL unchanged, as `Runs 30 and 31 <../runs/run31.rst>`__ describes.

Run 31 ended ``SIGNOFF PASS mcr-1200`` and every own check passed. ``make
signoff-1200`` was repeated on the same layout at commit 7ea7b06 with the
record compared (29 passed) and exited 0. The table gives the figures of both
passes, and the bench figures come from the locked bench at 0.833 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29 (RTL at df94e65)
     - Run 31 (commit bdf479b)
   * - Setup slack, functional mode, slow corner
     - -162.4 ps
     - +43.4 ps
   * - Hold slack, fast corner
     - +9.6 ps
     - +13.2 ps
   * - Power on the busy window (TT)
     - 154.3 mW
     - 152.1 mW
   * - Static IR drop, VDD / VSS
     - 1.96% / 2.45%
     - 1.75% / 2.39%
   * - clk insertion delay and skew, slow corner
     - 371.1 ps, 44.3 ps
     - 295.7 ps, 44.2 ps
   * - hclk insertion delay, slow corner
     - 144.4 ps
     - 287.0 ps
   * - Standard-cell idle power against busy (TT)
     - 4.31%
     - 4.15%
   * - Hold-buffer area share / SLVT cell share
     - 6.81% / 4.68%
     - 5.84% / 3.32%
   * - Head latency / fanout-4 rate
     - 7 cycles / 1,000 per 1,000 cycles
     - 7 cycles / 1,000 per 1,000 cycles
   * - Coverage, lines / branches, mutants caught, all / control
     - 99.6% / 97.4%, 86.7% / 90.0%
     - 99.6% / 97.4%, 86.7% / 90.0%

The grade's RTL was frozen at commit 3a68aa7, and the freeze was declared
with run 31 (`RTL freeze of the 1.2 GHz grade <../runs/rtl_freeze_1200.rst>`__).
Of the mutant survivors on the grade's RTL, one is answered by the directed
case ``tests/cases/tb_store_refill.sv``, and the other five are listed as
unreachable in `Directed cases <../tests/cases/README.rst>`__. CI
runs the grade's function checks with the locked bench at 0.833 ns, its
directed cases and the bound on a read's wait.

Open at the RTL freeze, and closed by release 2.0:

- Closure and release of the grade.
- Its hand-off views. There was no ``make views-1200`` yet.
- A hold ECO in the functional mode, in place of the 18 ps route hold margin
  that is set for the whole design to cover one port path.
- hclk's insertion delay, which now matches clk's (287 ps in run 31) rather
  than release 1.2's, so the tile sees a later fabric clock.

Release 1.2
-----------

Release 1.2 is commit a8ad607. It is the first release whose sign-off passes
every own check as well as the sign-off command. Its release run (run 26) ran
``make signoff SIGNOFF_FLAGS=--release`` and then ``make views`` in a fresh
clone beside the locked limits, with an empty build folder and an empty
``HOME``. The sign-off command ended ``SIGNOFF PASS`` under the release bars,
with the lock, the goals, the frozen check and the record judged. Every own
check passed, so make exited 0, and the view check passed. The release left
``signoff/pending`` empty. The figures were recorded by run 25 at commit
c8a0be0, and run 26 repeated every one on the same final DEF
(`release record of release 1.2 <../runs/release-1.2.rst>`__).

Release 1.2 changes no RTL. It brings the scan-enable tree back within the 24
pins a net that the stitched tree was built with, as an ECO on the routed
database of release 1.1. In release 1.0 the setup repair behind the clock
tree had taken most of the tree's buffers out, since scan_en is a case
constant and its buffers carry no slack, and it merged their loads onto the
buffers above them. Release 1.1 added its new scan flops to those nets, so
that 143 nets of its tree drove more than 24 SE pins, one of them 97 (run
23). The floorplan check failed on the routed DEF of both releases.

The ECO stage (``flow/eco_scan_enable.tcl``) starts from release 1.1's
database, rebuilt by make and checked by the hash of its DEF. Only one leaf
of the tree had room under a driver as strong as the stitched tree's buffer,
so wiring alone moved 8 SE pins, and 250 new buffers of the tree's own type
(BUFx4f) take the rest. No released cell moved, changed size or was removed.
The 394 nets whose pins changed were routed again, and the router moved 288
neighbours, none farther than 3.5 um from a changed pin. Ports, pins, pin
order and outline are unchanged, and the LEF is byte for byte that of release
1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 23)
     - Release 1.2 (run 25)
   * - Nets of the scan-enable tree over 24 pins
     - 143, up to 97 pins
     - none
   * - Setup slack, functional mode, slow corner
     - +36.5 ps
     - +36.4 ps
   * - Hold slack, fast corner
     - +10.4 ps
     - +10.4 ps
   * - Cells after synthesis / routed standard cells
     - 52,054 / 65,338
     - 52,054 / 65,588
   * - clk insertion delay and skew, slow corner
     - 293.1 ps, 34.7 ps
     - 293.0 ps, 34.7 ps
   * - Hold-buffer area share / SLVT cell share
     - 3.89% / 7.14%
     - 3.88% / 7.11%

The ECO checks of run 25 held both ECOs to their own targets:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Run 25
   * - Release 1.2 against release 1.1 (``make eco2-check``)
     - released cells neither moved, resized nor removed, only the changed nets
       and their neighbours rerouted
     - 250 added, 0 moved, 0 resized, 0 removed, 682 nets rerouted (394 of the
       stage and 288 neighbours within 3.5 um)
   * - Release 1.1 against release 1.0 (``make eco-check``)
     - released cells neither moved nor resized, only the patch's nets and
       neighbours rerouted
     - 0 moved, 0 resized, 2,303 removed, 4,639 added, 23,870 nets rerouted, all
       of the patch or within 10 um of it

Open at release 1.2:

- The 10 hold pads of release 1.1 stand on released scan links, not on the
  arbiter's logic. The ECO's wires and clock loads took 0.01 to 0.26 ps of
  hold from them, and without pads sign-off read 9.97 ps against the 10 ps
  that the block keeps for the tile (run 20).
- Hold at the fast corner is +10.4 ps (run 25), with 0.4 ps over the 10 ps
  kept for the tile.
- The start bound of 12 packet starts is unchanged, although the RTL reaches
  6 at most in the bench.
- Release 1.0's flow scripts still let setup repair take the scan-enable tree
  apart, because make must rebuild release 1.0's DEF byte for byte as the
  start of both ECOs. `Layout flow <../flow/README.rst>`__ says what a new implementation
  must change.

Release 1.1
-----------

Release 1.1 is commit f2897b5. Its release run (run 24) repeated on the same
final DEF the figures that run 23 at commit 4119af2 recorded
(`release record of release 1.1 <../runs/release-1.1.rst>`__). Two earlier
release runs, run 19 at commit 9816cf3 and run 22 at commit b873ddc, were
replaced by it.

Release 1.1 changes one unit, the bank arbiter, as an ECO on the routed
database of release 1.0, so that every read that loses its bank is granted
within a bound. In release 1.0, with three or more branches reading one bank,
a read that lost could lose again for as long as the others kept reading, and
a branch that keeps its cells can in the end stop the whole ingress. Now the
reads that lose together come back as a group ahead of all other reads. A
read that lost is granted at the latest at its 14th return, within 28 + 2w
cycles of its first try, w being the writes to that bank meanwhile. This is
the bound of the interface specification, section Service under contention,
and ``make arbiter-bound`` proves it. On the links a branch leaves at most 28
idle cycles inside a packet when nothing arrives, whatever the other branches
read.

The RTL change is ``eco/rtl.patch`` and its testbench change ``eco/tb.patch``,
both applied by make to a copy. Its ECO stages (``flow/eco_function.tcl`` to
``flow/eco_final.tcl``) start from release 1.0's database, rebuilt by make
and checked by the hash of its DEF. Routing takes the wires off the nets that
the patch changed and off the released nets within 3 um of a patch cell. The
other 34,727 released nets keep theirs and give way last (run 23). A repair
stage on extracted parasitics then buffers, in two rounds, the five
neighbours that routing took round the kept wires past the slew limit (run
23). It also
pads the 10 scan inputs under 11 ps of hold at the fast corner whose hold the
ECO had made worse than in release 1.0 (runs 20, 21 and 23, and
`Release 1.1 ECO trials <../runs/eco_trials.rst>`__). The ECO check of run
24 finds 23,870 nets rerouted, none farther than 10 um from a cell of the
patch.

The patch replaced the whole fan-in cones of the changed arbiter registers.
It removed 2,303 cells and added 4,639 for 160 new registers and a request
mask (run 24), and the SLVT share rose from 3.77% of the cells in release 1.0
(run 17) to 7.14% (run 24). Most of the added SLVT cells lie in the bank
slices and are small inverters, buffers and AND-OR gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 17)
     - Release 1.1 (run 24)
   * - Setup slack, functional mode, slow corner
     - +36.5 ps
     - +36.5 ps
   * - Hold slack, fast corner
     - +10.0 ps
     - +10.4 ps
   * - Power on the busy window (TT)
     - 141.0 mW
     - 141.9 mW
   * - Cells after synthesis / routed standard cells / registers
     - 51,636 / 63,002 / 8,475
     - 52,054 / 65,338 / 8,635
   * - clk insertion delay and skew, slow corner
     - 292.9 ps, 37.9 ps
     - 293.1 ps, 34.7 ps
   * - Hold-buffer area share / SLVT cell share
     - 3.77% / 3.77%
     - 3.89% / 7.14%

Run 24 ended ``SIGNOFF PASS``, but the floorplan check failed on the
scan-enable tree, as in release 1.0, and ``make signoff-1.1`` still fails it.
Release 1.2 closed this. Release 1.1 stays buildable with ``make
signoff-1.1`` and ``make views-1.1``, and is judged against its own recorded
figures under the name ``mcr-1.1``: at commit f09a73f, ``make signoff-1.1``
ended ``SIGNOFF PASS mcr-1.1: 31 passed`` and failed only the scan-enable
tree check (`release record of release 2.0 <../runs/release-2.0.rst>`__).

Release 1.0
-----------

Release 1.0 is commit 21c1849. Its release run (run 17) ran ``make signoff
SIGNOFF_FLAGS=--release`` and ``make views`` in a fresh clone beside the
locked limits. The sign-off command ended ``SIGNOFF PASS mcr: 30 passed``,
every own check passed and the view check passed. The layout is that of runs
15 and 16, with the same final DEF
(`release record of release 1.0 <../runs/release-1.0.rst>`__).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 17)
   * - Setup slack, functional mode, slow corner, at 941 ps
     - +36.5 ps
   * - Hold slack, worst, fast corner
     - +10.0 ps
   * - Static IR drop, VDD / VSS
     - 1.48% / 2.04%
   * - clk insertion delay and skew, slow / fast corner
     - 292.9 ps, 37.9 ps / 194.7 ps, 36.1 ps
   * - Standard-cell idle power against busy (TT)
     - 4.10%
   * - Die area
     - 48,945.7 um2
   * - Coverage, lines / branches, mutants caught, all / control
     - 100% / 97.6%, 28 of 30 / 17 of 20

The RTL in ``rtl/`` is frozen as of commit 76ccd62, declared at the sign-off
run of layout run 15 (`RTL freeze <../runs/rtl_freeze.rst>`__). Release 1.1's
change therefore stands as a patch.

Open at release 1.0:

- The bank arbiter gave no bound on a read's wait when three or more branches
  read one bank. Release 1.1 closed this.
- Setup repair behind the clock tree had taken the scan-enable tree apart.
  Release 1.0's sign-off held only the placed DEF to the floorplan check, so
  it passed there. Release 1.2 closed this.

Release 1.0 stays buildable with ``make signoff-1.0`` and ``make views-1.0``,
and is judged against its own recorded figures under the name ``mcr-1.0``: at
commit f09a73f, ``make signoff-1.0`` ended ``SIGNOFF PASS mcr-1.0: 30 passed``
with every own check passing
(`release record of release 2.0 <../runs/release-2.0.rst>`__).
