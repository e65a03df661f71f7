Runs 42 to 45: the port mends on every product
==============================================

Two defects at the ports were in release 1.2's RTL and in the grade's, and so in every product. A head flit sampled
at the edge that registered its VC's next credit found that credit already counted and was taken, where it must be
dropped as ``NO_CREDIT``. A lone branch draining one VC lost a cycle in every round after the first, because a store
read made before its word's second slot was written brought one descriptor and the next read waited for it to be
taken. Commit 163c8a3 mends both in ``rtl/`` and ``grade/rtl/`` (and mcr-lp's read-gate cover in ``lp/rtl.patch``),
and the directed cases of ``make port-cases`` pass on all four products and fail on copies without the mends
(``make port-cases-before``: 8 caught, 0 missed).

Every product was then laid out again from its mended RTL with its own flow and settings. Release 1.3 is new as a
make include (``r13/r13.mk``): release 1.2's RTL and constraints, the derivative's clock and repair settings and
release 1.2's abstract as pin template (``flow/r13.tcl``), and a shift mode with the grade's crossing exception
(``constraints/shift_13.sdc``). Each run is ``make signoff-<product> SIGNOFF_FLAGS=--record``, runs 42, 43 and 45 on the
RTL, constraints and layout scripts of commit 5269b56 and run 44 on those of commit cf52003.

.. list-table::
   :header-rows: 1

   * - Run
     - Product
     - Final DEF (sha256)
     - Flow's final setup / hold, ps
     - Sign-off
     - Own checks
   * - 42
     - Release 1.3 (``mcr``)
     - f06bfd71...
     - +33.2 / +13.6
     - ``SIGNOFF PASS mcr``, 29 passed
     - all passed, LEF identical to release 1.2's
   * - 43
     - Release 2.1, the grade (``mcr-1200``)
     - 7f1fdd46...
     - +24.1 / +13.2
     - ``SIGNOFF PASS mcr-1200``, 28 passed
     - all passed, views checked, LEF identical to release 1.2's
   * - 44
     - Release 3.1, the derivative (``mcr-48k``)
     - 2016d9c2..., the third layout
     - +36.6 / +12.5
     - ``SIGNOFF OPEN``, 24 passed, four items of the locked bench pending
     - all passed, views checked, LEF identical to release 3.0's
   * - 45
     - ``mcr-lp``
     - ad278d88...
     - +34.6 / +12.6
     - ``SIGNOFF PASS mcr-lp``, 28 passed
     - all passed, with the macro clock pins (hold into the macros +21.5 ps at FF) and the power census

Sign-off figures against the runs before the mends:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (25) / 1.3 (42)
     - 2.0 (33) / 2.1 (43)
     - 3.0 (37) / 3.1 (44)
     - lp (40) / lp (45)
   * - Setup slack, SS
     - +36.4 / +38.5 ps
     - +44.5 / +30.5 ps
     - +52.0 / +48.3 ps
     - +49.6 / +42.0 ps
   * - Hold slack, FF
     - +10.4 / +12.7 ps
     - +11.9 / +12.0 ps
     - +13.4 / +13.2 ps
     - +13.0 / +10.9 ps
   * - Power on the busy window
     - 141.9 / 140.6 mW
     - 152.8 / 152.2 mW
     - 152.4 / 153.3 mW
     - 91.3 / 91.3 mW
   * - IR drop VDD / VSS
     - 1.48, 2.04 / 1.45, 2.05%
     - 1.87, 2.27 / 1.69, 2.27%
     - 1.63, 1.79 / 1.63, 1.79%
     - 1.07, 1.14 / 0.96, 1.23%
   * - Synthesized standard cells
     - 52,054 / 52,618
     - 55,101 / 56,094
     - 57,191 / 58,104
     - 52,418 / 53,216
   * - Mutants caught of 30, and of 20 in control logic
     - 28, 17 / 28, 17
     - 26, 18 / 26, 18
     - 28, 17 / not measured
     - 27, 16 / 27, 16

The grade's store read
----------------------

The mend puts the read order's grant between the cached halves and the descriptor store's read address. On the
grade's first layout after it the store read became the worst class at +19.5 ps, 21 stages from ``cache_half`` to
``cache_half`` through a subtraction and a compare behind the order. Commit 5269b56 counts each VC's slots behind
its next read ahead of the order, so that the order only selects. The flow's final setup went from +19.5 to +24.1
ps, and sign-off gave +30.5 ps. The census of the routed layout (``make census-1200-routed``) still has the store
read on top::

    census: 25696 endpoints timed, 0 failing, worst 24.1 ps, total negative slack 0.0 ps, against 833 ps
    branch_slice[*].u_branch to branch_slice[*].u_queue_ram   0  12  24.1  0.0  21  branch_slice[3].u_branch.cache_half[1]$_SDFF_PP0_/QN -> branch_slice[3].u_queue_ram.u_macro/raddr_in[1]
    arbiter_group                                             0  19  26.8  0.0  18  bank_slice[2].u_arbiter.due[6]$_SDFF_PP0_/QN -> bank_slice[2].u_arbiter.grant[4]$_SDFF_PP0_/D
    admission_loop                                            0   8  33.3  0.0  20  u_admission.outstanding[2][0]$_SDFF_PP0_/QN -> u_admission.slots[0][4]$_SDFF_PP0_/D

The derivative's pins and its setup ECO
---------------------------------------

The derivative's first layout (final DEF 64e45368..., +41.3 ps setup at sign-off) placed its pins by its own rules,
and its LEF differed from release 3.0's in 1,112 of its 1,458 pins, each on its edge and layer but elsewhere in its
group. Commit de9a0f3 makes release 3.0's committed abstract its pin template. The second layout placed all 1,456
signal pins from it and signed off at +45.6 ps, but its view check failed::

    FAIL sdc_signoff_setup_func_slow: worst setup slack 26.5 ps, sign-off 45.6 ps, tolerance 18.8

Both timers put the same path first, from branch 0's ``current_bank[4]`` to bank 4's arbiter grant. Our timer gave
its data 16 ps more, most of it (9 ps) at the 14 loads of one inverter's net, whose extraction differs from
sign-off's. Detailed routing had taken the path from +33.2 ps at global route to +26.9 ps. Commit cf52003 lets the
ECO on the routed database repair setup to 35 ps before hold (``eco_setup_margin``, the derivative only). It raised
the flow's worst setup slack to +37.0 ps, sign-off gave +48.3 ps, and the view check passed. The ECO's new code is
skipped for the other products, and their final DEFs came out byte for byte the same when the stage ran again.

The derivative's locked bench items
-----------------------------------

The first layout's sign-off failed in the locked bench's ``write_vs_read`` run, and with it coverage, the mutant draw and the
two gate-level runs of it::

    FAIL  bench        15 of 16 items passed, 108 s
            fail run/test=write_vs_read: BENCH FAIL at 28069.560 ns, cycle 29829: branches 2 5 7 never met in one bank

The rounds of that run place the readers' heads one cell in ten, which is one bank only at 10 banks; at 12 they fall
in six banks. On a copy of the derivative's RTL with the store-read mend taken out the same run passes, with longest
gaps of 1, 2 and 1 idle cycles in its first three rounds, and with the mend those gaps are 0: the rounds had seen
the defect's idle cycles, not a meeting in one bank. The four items stand on the pending list, and
``tests/cases/tb_one_bank.sv`` (``make one-bank``) runs the same rounds with the heads in one bank at any bank count.
It passes on every product, with longest gaps of 3, 6, 7, 14 and 16 cycles, and fails with the bench's placement
and on the arbiter mutant ``group-priority`` (``make one-bank-fails``). The sign-off was then run again on the same
layout with the pending list, and the third layout's sign-off gave the same verdict::

    OPEN  bench        15 of 16 items passed
    OPEN  gatesim      22 of 24 items passed
    SIGNOFF OPEN mcr-48k (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make reserve-bound-48k``, which runs the locked bench on the derivative with the reserve monitor bound in, now
counts ``write_vs_read`` as pending when the monitor is clean and the rounds in one bank are its only failure: 11
passed, 1 pending.

mcr-lp
------

The read gate of each descriptor store opens on a cover from registers, and the mend's early read had to join it:
a VC whose cached halves all go at an edge may now read while its cache still holds them, and the old cover shut
the gate in that cycle (we reasoned this from the RTL and did not run it). With the wider cover all 12 runs of
``make gate-bound-lp`` pass with no miss, and
in ``stall`` the gate opened 186,999 times for 160,532 reads (run 40: 170,713 for 146,992), 16.5% more openings than
reads as before.

What was not run
----------------

No product was signed off again from a fresh clone. The derivative's coverage and mutant figures could not be
measured while the locked bench's ``write_vs_read`` run fails. The lp version's hand-off views were not built.
