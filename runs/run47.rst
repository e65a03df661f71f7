Run 47: release 3.1 signed off with the locked bench's mended rounds
====================================================================

Run 44 laid out release 3.1, the 48 KB derivative, and its sign-off ended ``SIGNOFF OPEN mcr-48k``: the locked
bench's ``write_vs_read`` run failed with ``branches 2 5 7 never met in one bank``, and its coverage, mutant draw
and two gate-level runs stood on the pending list with it (`Runs 42 to 45 <run42.rst>`__). The rounds of three to
eight readers in one bank (task ``one_bank_round``) placed the readers' heads one cell in ten. The head of cell
(k, j) sits in bank j and cells are taken row first, so that was one bank only at 10 banks; at 12 the heads fell in
six banks, and the rounds' check that the readers met (an idle cycle at least) failed for three, four and five
readers.

The locked bench was mended, and commit cd1b7ab takes it (``eco/tb.patch``): the heads go one cell in ``BANKS``,
with ``BANKS`` taken from the pool size that the bench measures at its start, and VC 3 takes fillers too where VCs 1
and 2 would queue more than 14 on one branch. The same commit empties ``signoff/pending`` and takes out the pending
rule of ``make reserve-bound-48k``. ``signoff lock`` passes.

What was run
------------

``make signoff-48k SIGNOFF_FLAGS=--record`` at commit cd1b7ab, in the build folder that held run 44's layout. The
derivative's RTL, constraints, netlists and layout scripts are those of commit cf52003, so no layout stage ran
again, and the sign-off read run 44's final DEF (sha256 2016d9c2...; picture ``run44_final.png``). The target took
18.3 minutes: the sign-off command in 13.8 and the own checks after it.

::

    PASS  bench        16 of 16 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  gatesim      24 of 24 items passed, 618 s
    PASS  mutants      2 of 2 items passed, 829 s
            note: survivor 19 (all): .../mcr_desc_ram.v:13: branch_slice[2].u_branch.queue_write stuck at 1 at pin wen_in of branch_slice[2].u_queue_ram.u_macro
            note: survivor 29 (all): .../mcr_branch.v:552: branch_slice[4].u_branch.store[1] stuck at 1 in '|store', in the logic of branch_slice[4].u_branch.queue_write
            note: survivor 93 (control): .../mcr_branch.v:103: the value after 'for (vc = 0; vc < 4; vc = vc + 1) begin' stuck at 1, in the logic of branch_slice[5].u_branch.track_cell
            note: survivor 94 (control): .../mcr_reclaimer.v:162: u_reclaimer.row_change[12] stuck at 1 as the condition of 'if (row_change[k]) begin', in the logic of u_reclaimer.cell_row[12].plane_1
            note: survivor 100 (control): .../mcr_core_registers.v:88: bit 21 of the value after 'count <= count + 32'd1;' stuck at 0 in 'count <= 32'd0;', in the logic of u_config.u_core_registers.g_counter[3].count
    SIGNOFF PASS mcr-48k: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-48k: the sign-off command and every own check passed

Every other check passed as in run 44, with the same figures: setup +48.3 ps at the slow corner, hold +13.2 ps at
the fast corner, 153.3 mW on the busy window, IR drop 1.63% and 1.79%. ``--record`` wrote the same 20 figures
into ``runs/signoff.csv``, which git shows unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (run 47)
     - Needed
   * - Line coverage
     - 100% (442 of 442)
     - 90%
   * - Branch coverage
     - 97.6% (207 of 212)
     - 90%
   * - Mutants caught, all modules
     - 28 of 30
     - 26
   * - Mutants caught, control logic
     - 17 of 20
     - 14
   * - ``write_vs_read``, gate level
     - passes on the synthesized and the routed netlist from seeds 1 to 3 and all ones
     - pass

The five uncovered branches are those of release 3.0: three in ``mcr_cdc.v``, one in the counters and one in the
reset synchronizer's scan bypass.

The rounds in one bank
----------------------

From the sign-off's ``write_vs_read`` log::

    branches 2 5 7: 6 packets each, longest gap 4 idle cycles, up to 0 ingress flits around a gap
    branches 0 3 6 7: 5 packets each, longest gap 6 idle cycles, up to 0 ingress flits around a gap
    branches 1 2 4 5 6: 4 packets each, longest gap 10 idle cycles, up to 0 ingress flits around a gap
    branches 0 1 2 3 4 5 6 7: 3 packets each, longest gap 14 idle cycles, up to 0 ingress flits around a gap
    branches 0 1 2 3 4 5 6 7: 3 packets each, longest gap 14 idle cycles, up to 24 ingress flits around a gap
    4330 flits judged with any readers and nothing written, longest gap 14 idle cycles

Every gap is within the bound of 28 idle cycles (and 2 more for each ingress flit). On releases 1.3 and 2.1 and on
mcr-lp, whose 10 banks the mended rounds do not change, ``signoff run --only design,bench`` with each product's
configuration gave a ``write_vs_read`` log identical, line for line, to the one that its sign-off had written in the
build folder before the bench was mended; the full sign-off of those products was not run again.

The survivors
-------------

The survivors are the changes that release 1.2's draw left (19 and 27 there, the descriptor store's write enable
held on at branches 2 and 4; 93; 94; 100), and mcr-lp's draw left the same five, under the derivative's numbers,
among its seven.
Commits 83397a9 and 28aadae give them the tests that the other products have:

- ``make counter-case-mutant`` now runs the counter case on copies of release 1.3's and of the derivative's RTL
  with mutant 100: 2 caught, 0 missed (``EG_FLITS0 reads 128, expected 2097280``).
- ``make cases-48k-lockstep`` runs 48k-19, 48k-29, 93, 93-one and 94 (``tests/mutant_copy.py --lockstep``) beside
  the derivative's RTL under the bench's 12 runs: 5 without a difference, in 52 s. With
  ``CASES_48K_UNREACHED=25``, a change that the bench catches, the target reports a difference in 4 runs and
  fails. The lockstep wrapper now takes the top's bank count; its default of 10 would have run the 12-bank copies
  at 10 banks. ``make cases-1200-lockstep``, which shares the recipe, still gives 5 without a difference.

Other runs
----------

- ``make reserve-bound-48k`` with the mended bench: 12 passed, 0 failed, with no refusal by the reserve; in
  ``write_vs_read`` the lowest free count was 79 of 384.
- A copy of the derivative's RTL with the reserve removed (``pool_ok`` reduced to a free cell) passed all 12 runs
  of the bench in the simulator, so the monitor is still what shows that the reserve's states are not reached.

Not run in run 47: a new layout (none was needed), the full sign-off of the other products, and a run from a fresh
clone. Release run 48 then made the last two (``runs/release-1.3.rst``).
