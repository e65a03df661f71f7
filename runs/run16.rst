Run 16: whole sign-off judging the lock, the goals and the record, SIGNOFF PASS
================================================================================

``make signoff`` ran without flags in a fresh clone of commit 321e86e, placed beside the project's own
folder so that the locked limits were found, with an empty build folder. It rebuilt synthesis, the layout
to GDS and the hand-off views, ran the whole sign-off command and every own check, and took 37 minutes on
eight cores. The command ended ``SIGNOFF PASS mcr: 30 passed``. Lock, goals (the outline's 49,100 um2
among them) and record were judged this time, against ``runs/signoff.csv`` as run 15 recorded it, and
passed. Frozen, antenna, levels and faults had nothing to judge.

Since run 15 the RTL, the constraints and the layout scripts are unchanged, and the flow repeats exactly
at eight threads: the final DEF is byte for byte that of run 15. What changed is the testbench, which now
checks the service bounds of the interface specification (Service under contention) and catches mutants
4 and 25, the locked outline goal, the views (constraints resolved per mode and corner, committed LEF and
Liberty that the ``rebuilt`` check holds to the built ones, and a views check), and the clock figures at
both corners. The testbench figures that the record holds did not move, so no ``--record`` run was needed
before this one. The mutant score is not among the recorded figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - Setup slack, func, SS / hold slack, worst (FF)
     - +36.5 ps / +10.0 ps
     - +36.5 ps / +10.0 ps
   * - IR drop, VDD / VSS
     - 1.48% / 2.04%
     - 1.48% / 2.04%
   * - Power on the busy window (TT), macros of it
     - 141.0 mW, 115.0 mW
     - 141.0 mW, 115.0 mW
   * - Mutants, all / control
     - 26 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - Coverage, lines / branches
     - 100% / 97.6%
     - 100% / 97.6%
   * - Die area (goal at most 49,100 um2)
     - 48,945.7 um2, not judged
     - 48,945.7 um2, passed
   * - Insertion delay, skew, slow / fast corner (own check)
     - 292.9 ps, 37.9 ps / not measured
     - 292.9 ps, 37.9 ps / 194.7 ps, 36.1 ps
   * - Hold buffers, SLVT cells (own checks)
     - 3.77%, 3.77%
     - 3.77%, 3.77%
   * - Idle standard-cell power (own check)
     - 4.10%
     - 4.10% (1.083 mW against 26.422 mW)
   * - Standard cells after synthesis / routed, macros
     - 51,636 / 63,002, 18
     - 51,636 / 63,002, 18

Worst paths from the sign-off command's timing reports:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack
     - From
     - To
   * - func, SS, setup
     - +36.5 ps
     - ``u_config.u_core_registers.g_counter[4].count[1]``
     - ``g_counter[4].count[31]`` (the counter's carry)
   * - func, SS, hold
     - +21.5 ps
     - ``scan_in[2]``
     - ``u_config.u_cdc.held_read_data[25]``
   * - func, FF, setup
     - +306.8 ps
     - ``eg1_credit[1]``
     - ``branch_slice[1].u_branch.credit_return[1]``
   * - func, FF, hold
     - +10.0 ps
     - ``branch_slice[0].u_branch.out_mask[5]``
     - ``branch_slice[0].u_branch.out_mask[6]`` (a scan neighbour)
   * - shift, SS, setup
     - +6,099.1 ps
     - ``rst_n``
     - ``u_config.u_core_registers.g_counter[4].count[21]``
   * - shift, SS, hold
     - +21.5 ps
     - ``scan_in[2]``
     - ``u_config.u_cdc.held_read_data[25]``
   * - shift, FF, setup
     - +6,466.0 ps
     - ``rst_n``
     - ``u_config.u_core_registers.g_counter[10].u_gate.u_icg``
   * - shift, FF, hold
     - +10.0 ps
     - ``branch_slice[0].u_branch.out_mask[5]``
     - ``branch_slice[0].u_branch.out_mask[6]``

The fast-corner hold margin is exactly the 10 ps that the block keeps for hold read from the tile.

Report lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 5 s
    PASS  mutants      2 of 2 items passed, 1511 s
    PASS  ir           2 of 2 items passed, 1514 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mcr: 30 passed; not applicable: frozen, antenna, levels, faults
    views-check: every view agrees with the block
    PASS clock tree: slow corner, insertion 292.9 ps, skew 37.9 ps
    PASS clock tree: fast corner, insertion 194.7 ps, skew 36.1 ps
    floorplan check: PASS
    scan-shift PASS: build/flow/final.v (28ca185fa5eb, commit 321e86e), 16 chains, 8473 scan flops
    reset-x PASS: build/flow/final.v (28ca185fa5eb, commit 321e86e), unknown_control_bits_at_start 46 of 46
    idle-power PASS: ... idle 1.083 mW against busy 26.422 mW of standard cells, ratio 4.10% (limit 15%)
    signoff: the sign-off command and every own check passed

Not covered by this run: the DRC deck ran on 107 of the die's 532 windows, as the command draws them; the
SRAMs are abstract views with typical timing only, so their paths, power and IR figures are estimates; the
IR figure rests on the assumed bump plan (Integration notes, Power grid and IR drop); and what sign-off
marks as notes (4 of 28,871 equivalence points rest on random simulation, and glitch power is left out). The two-reader proof of the bank arbiter (``make arbiter-bound``, 1.5 minutes) and the lockstep runs
of mutants 93 and 94 are outside ``make signoff`` and were run in the repository before this run.

.. image:: run16_final.png

.. image:: run16_congestion.png
