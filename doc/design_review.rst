Design review
=============

The plan was read against the requirements by reviewers who had no part in
it. They worked concrete cases through it and reported only faults they
could show. The table keeps each finding, the fix that went into the plan,
and the test or run that covers it. Run names are those of the testbench
(``+test=NAME``) and of the layout flow.

The bank arbiter change of release 1.1 got the same review from a reviewer
with no part in it, given the specification and the change (rows 14 and 15).
The cases worked that found no fault: one, two, three and eight readers of
one bank; a held write in the cycle a group returns; a new write every
cycle; reads of one row granted together; the read sent behind a lost one
landing in the same bank; a core reset in the middle of a group; the bank
clock gate, which was proved to close only when no group state is pending;
the two-reader promise and the VC start bound in the testbench; and the
bound itself, recounted by hand and searched to 47 cycles with eight readers
and writes.

The plan of the 48 KB derivative (specification, The 48 KB derivative) was
read against the budgets by a reviewer with no part in it (rows 16 and 17).
Area, pins per edge, channel density, the crossbar's delay at 941 ps, clock
insertion by distance, IR drop per area and every width that the bank count
sets at 384 cells were recomputed and held. The idle ratio, skew and
hold-buffer share could not be recomputed from the plan and were measured in
the derivative's first full pass (``runs/run35.rst``). The findings on that
pass, its clock margins, its hold buffers and two checks that had run only
by hand or once, are rows 18 to 21.

The plan of the low-power version ``mcr-lp`` (specification, The low-power
version) was read by a reviewer with no part in it, against the budgets, in
ordinary operation and at limits and mode changes, with the kit's views of
the macros and the clock gate. The gating was worked through a held write, a
read that loses and comes back, a reset in mid-traffic, scan shift, a
four-state start and a leaf gate in series under a bank or branch gate, and
the function held in each. Four faults were shown (rows 22 to 25).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With flit slot ``8c + f`` in bank ``(8c + f) mod 12``, every head
       lands in bank 0, 4 or 8. One-flit fanout-4 packets need five accesses
       each on those three banks, so ingress tops out near 0.6 flits a cycle
       against 0.95.
     - high
     - Cells are numbered (``k``, ``j``). Flit ``f`` goes to bank
       ``(j + f) mod B`` at row ``8k + f``, which is one to one for every
       ``B`` from 10 to 16 and spreads heads over all banks.
     - ``workload`` and ``fanout4_single`` runs; the bank-map bench over
       every slot for ``B`` = 10 to 16
   * - 2
     - Reads of one multicast head served one branch a cycle. A lone packet
       with mask 0xFF leaves the last branch at cycle 15 against a limit of
       12.
     - high
     - Each bank arbiter grants, with its round-robin winner, every other
       read of the same row. All crossbar slices take that word.
     - ``latency`` run, masks up to 0xFF, worst branch reported
   * - 3
     - With writes first, a reader right behind two interleaved VC write
       streams loses every other cycle and runs at half rate.
     - medium
     - A read beats a newly arriving write. The write waits one cycle and
       then goes first. A flit counts as written only when its write is done.
     - ``write_vs_read`` run, reader at full rate asserted
   * - 4
     - One head register per VC and a registered descriptor read let a VC
       start a packet only every other cycle.
     - medium
     - A head and a next register per VC, both filled by one read of a
       two-descriptor word.
     - ``write_vs_read`` run, one-flit unicast stream on one VC at one flit
       a cycle
   * - 5
     - The plan said the cell pool binds under unicast stalls. One branch's
       16-slot VC queue stops that VC's credits everywhere long before.
     - medium
     - Statement corrected. Per-VC queue regions kept, so the escape VC has
       its own queue at every branch.
     - ``pool_reserve`` run: VCs 1 to 3 stalled on every branch until the
       pool is at its reserves, VC 0 still moving
   * - 6
     - Clock gates closed during reset leave synchronously reset flops
       unreset. An idle branch's credit counter keeps a power-up value and
       overruns the downstream buffer.
     - high
     - Every clock gate is open while its domain is in reset.
     - four-state reset simulation of the netlist; gate-level bench runs
       from random and all-ones starts
   * - 7
     - A synchronized ``hresetn`` releases the slave two edges late, so the
       first AHB transfer after reset is lost. Initial credits sent early by
       a partner are dropped while the block is still in reset.
     - high
     - ``hresetn`` is a synchronous reset timed on ``hclk``. Initial credits
       go out no sooner than four cycles after reset release, on
       ``in_credit`` and from the downstream ports.
     - ``fabric_reset`` run (access in the first cycle after reset);
       ``core_reset`` run (credits at the earliest legal cycle)
   * - 8
     - The two halves of the register handshake reset separately. A fabric
       reset in mid-write can tear a value, and a core reset during a read
       can stall the fabric bus.
     - high
     - Each domain's reset state crosses to the other. Both halves are held
       in reset while either domain is. Held data has no reset. Core-side
       accesses get ERROR while the core is in reset.
     - ``fabric_reset``, ``core_reset`` and ``both_resets`` runs, each reset
       in every cycle of a crossing transfer, from random start states
   * - 9
     - A head with mask 0 gets a reference count of 0, so its cell is
       either reused while late body flits arrive or never freed.
     - medium
     - The count is the mask's population plus one. Ingress drops its own
       reference when the tail is written. Mask 0 is a link error.
     - ``errors`` run: mask-0 packet with idle cycles between flits, then
       reuse of the whole pool
   * - 10
     - Registering write data beside each bank would need about 12,000 hold
       buffers, near 14% of cell area against the 10% limit.
     - medium
     - Write data runs straight from the write bus to the banks.
     - hold-buffer share measured on the routed design
   * - 11
     - Per-bank write hold registers bring back the hold-critical SRAM pins
       that finding 10 removed. A write W0 for bank 3 that loses to a read
       in cycle t must still be written in t + 1, while the write bus
       already carries W1 for bank 4, so W0's 128 bits are kept somewhere.
       Kept beside each bank, that is 12 x 128 flops with short paths into
       SRAM pins.
     - medium
     - A held write always goes first in the next cycle, so only one write
       is held in the whole block at a time. Ingress keeps the previous
       write in one register and drives it on a second write bus. Each bank
       selects one of the two buses and keeps only a one-bit held flag.
     - ``write_vs_read`` run (writes that lose and go next cycle, checked
       data); hold-buffer share on the routed design
   * - 12
     - Found by the ``stall`` run. A branch issues the read behind a lost one
       before it learns of the loss. That read, to be dropped, can win the
       bank and move the round-robin order past its own branch just before
       the lost read returns. Under one- and two-flit packets to five or more
       branches, several branches lost to each other for ever and every
       branch stopped with packets due.
     - high
     - Each bank arbiter remembers the reads that lost and starts its
       round-robin order at such a branch when the read returns, two cycles
       later.
     - ``stall`` run (wide multicast with lagging branches, 100 seeds passed)
   * - 13
     - A reader behind write streams cannot be promised a flit every cycle.
       A bank asked for a read, a new write that lost to it and a second
       write that lost to the held one must make a read wait, and so must a
       reader whose tail and next head fall in one bank. The first version
       of the ``write_vs_read`` run lost 2, 8 and 6 cycles in rounds of about
       220.
     - low
     - None in the design. The interface specification promises at least
       0.95 flits a cycle to such a reader over every drain of 384 flits or
       more. The requirements' one flit a cycle is not met, and the README
       lists it as a miss.
     - ``write_vs_read`` run, rate checked in each of four rounds
   * - 14
     - Release 1.1 arbiter, first version. The group of a read was decided
       in the same cycle as its grant, so the cone into the group register
       ran from the branch read requests through the group select, the
       round-robin, the row select, the row compare and the group test: 26
       cells, where the worst arbiter cone of 1.0 (into ``grant``) had 16.
       Synthesized alone at the slow corner, it kept 30 ps from the request
       inputs, before any wire from a far branch. In the first ECO trial its
       endpoints were the worst of the block, 7 ps short at global routing
       after repair.
     - high
     - The group is formed a cycle later from registers: ``due`` is loaded
       from the registered refusals (``asked & ~grant``) and a copy of
       ``due`` one cycle old, and a pending group is selected by ``|due``.
       The change was proved equal to the first version under eight branch
       pipelines with writes.
     - ECO timing in the run record of release 1.1; ``make arbiter-bound``
       on the revised arbiter
   * - 15
     - Checks and documents still described the 1.0 arbiter: the
       ``three_readers`` job of ``make arbiter-bound`` expected to find a
       read passed over by 40 grants, which grouping rules out, and the
       specification said that the round-robin order starts at a read that
       lost. ``favour`` is tied to zero in every round-robin instance since
       release 1.1, so its logic is dead, and mutant 4 of the 1.0 record,
       which sits in it, is now equivalent.
     - low
     - The proof jobs were rewritten for the bound of 14 returns, and the
       specification for the group order. The ``favour`` input stays in
       the round-robin, since removing it would change the branch's
       arbiters too, and synthesis removes its logic.
     - ``make arbiter-bound`` and ``make arbiter-bound-fails``
   * - 16
     - At 384 cells the pool's reserve for VC 0 is never reached. A credit
       promises a slot at every branch, so unicast traffic with every egress
       stalled stops a VC at 8 x 15 + 1 = 121 cells, and VCs 1 to 3 hold at
       most 363 (a few more with packets in transmission and open packets),
       below the 383 at which the reserve binds. ``FREE_CELLS`` stops near
       21, the reserve compare never blocks a grant, and no run can reach its
       coverage or its mutants. At 320 cells the reserve binds at 319.
     - medium
     - None in the design. The reserve stays, because the interface requires
       it and 10 and 11 banks need it. The specification gives the per-VC
       bound and what it means at 384 cells (Pool reserve at 384 cells).
     - ``pool_reserve`` on the derivative: VCs 1 to 3 hold 363 cells (121
       each), ``FREE_CELLS`` 17 and then 21. ``make reserve-bound-48k``: the
       reserve refuses no credit in any of the 12 runs, seen to report the
       refusals at 10 banks (``make reserve-bound-fails``). Coverage of
       ``mcr_admission.v`` is complete, but the compare has no branch of its
       own. Sign-off's draw on the derivative put no mutant in the reserve,
       and a copy without the reserve passed the bench, so such a mutant
       would survive, unreachable by the monitor's evidence
       (``tb/README.rst``, The 48 KB derivative)
   * - 17
     - The plan made the core 3:2 and added the margins, giving a die of
       289.3 x 194.3 um, 1.489:1. Release 1.2's die is 3:2 and its core is
       what the margins leave.
     - low
     - The die is 3:2 and the core what the 2.16 um margins leave, derived
       from the first synthesis: die 292.032 x 194.670 um, core 287.712 x
       190.350 um at 48.0% (``flow/d48k.tcl``).
     - The floorplan check on the derivative's placed and routed layouts:
       ``PASS outline: die 292.032 x 194.670 um, aspect 1.500``,
       ``PASS utilization: starting 48.0%`` (run 35)
   * - 18
     - Run 35's clk insertion delay at the slow corner was 334.4 ps, 15.6 ps
       under the 350 ps limit and above the plan's 310 to 320 ps, and its
       clock edge at the registers 57.6 ps at the typical corner, 2.4 ps under
       sign-off's 60 ps. The padded subtrees ended 24 ps past the latest
       unpadded sink once routed, and the wide inferred gates drove registers
       spread up to 90 um straight.
     - medium
     - Balancing trims the pads that leave a subtree past the latest unpadded
       sink, and inferred gates whose registers spread over 40 um drive them
       through one buffer at their centre (``flow/d48k.tcl``).
     - Run 37: insertion 314.7 ps and skew 46.7 ps at the slow corner, clock
       edge 29.7 ps at the typical corner (``runs/run36.rst``)
   * - 19
     - Run 35's hold buffers took 5.94% of the cell area, half again release
       1.2's 3.88%. Of 5,023 scan chain links between leaf nets, 3,288 took a
       buffer, where no link within a leaf net did.
     - low
     - The chains are stitched again after the tree, in leaf order
       (``flow/scan_reorder.tcl``). Hanging the SRAM clock pins higher in the
       tree cut the buffers further but cost insertion delay or SRAM clock
       edges, so it was not taken.
     - Run 37: 3,994 hold buffers, 3.38% of the cell area (``runs/run36.rst``)
   * - 20
     - The widths that the bank count sets were read at 384 cells, not checked
       by a tool.
     - low
     - A lint check compares the linter's warnings at 12 banks with those at
       release 1.2's 10 banks and fails on any new one (``scripts/width_check.py``).
       Both give the same two warnings, none on a width. A width narrowed
       consistently from end to end would pass it.
     - ``make width-check-48k`` in CI, seen to fail on a copy with the free
       count one bit narrower (``make width-check-48k-fails``, in CI)
   * - 21
     - The reserve monitor's failing case (``make reserve-bound-fails``) ran
       once.
     - low
     - It takes about 1 minute 42 seconds when its bench is built from
       scratch, so it runs in the derivative's sign-off and not in CI.
     - ``make signoff-48k`` and ``make own-checks-48k`` (run 37)
   * - 22
     - The smallest gate cannot drive a macro clock pin. The pin loads 25 fF,
       into which ICGx1 takes 184 ps at the slow corner with a 357 ps edge,
       over the macros' 227 ps limit on all 26 pins. Hung below the bank
       gate, it puts the farthest bank's pin at 385 to 425 ps, over the
       350 ps insertion limit and 80 ps after the bank's flops.
     - high
     - The floorplan swaps each leaf gate to ``ICGx8DC_ASAP7_75t_SL`` and
       fixes it beside its pin, and the tree hangs it straight on its parent
       gate's output (``flow/lp.tcl``, ``clock_leaf_gate_master``).
     - Run 40: every macro clock pin's edge 28 to 30 ps at the slow corner
       and 15 to 16 ps at the fast corner (``make macro-pins-lp``, seen to
       fail with a heavy leaf net), sign-off's clock checks, and insertion and
       skew over flops and macro clock pins at both corners
       (``make handoff-figures``)
   * - 23
     - The queue gates' enables lose about 93 ps: the gate's clock arrives
       about 76 ps before the macro's, and its setup is 71 ps against the
       macro's 50 ps, on the branch's longest logic (VC arbiter and credit
       compare).
     - medium
     - The queue gates open on covers taken from registers alone, and the
       exact enables stay on the macros' pins (specification, Macro clock
       gates).
     - The 26 leaf-gate enables as a class of their own in the routed path
       census (run 40), the gating assertion in every run of the locked
       bench (``make gate-bound-lp``, seen to fail on a late read gate),
       coverage and mutants on ``mcr-lp``, and ``tb_quiet_gates`` with its
       mutants
   * - 24
     - Gating alone leaves the power at 112 to 116 mW against the 115 mW
       goal, because the write bus costs about 8.4 mW at the banks' data
       pins and macro leakage 2.3 mW.
     - medium
     - A bank that does not write takes neither write bus, and its data pins
       hold at zero. The census of release 1.2 then showed that the queue
       clocks alone took 45.7 mW and that sign-off's power books no energy on
       the macros' bus pins, so the estimate had been far too high.
     - The power census of release 1.2 and of ``mcr-lp`` (``make
       power-census``, ``make power-census-lp``, seen to fail on a damaged
       report) and ``power_mw`` against the goal: 141.9 mW before, 91.3 mW in
       run 39
   * - 25
     - The quiet write bus costs setup, not hold. A select in series with a
       data pin adds delay and eases hold there.
     - low
     - Stated as a setup cost on the write data into the farthest bank.
     - The write bus into bank 9 as a class of its own in the path census:
       +128.9 ps placed and +158.5 ps routed (run 39); the hold-buffer share,
       2.98% (run 39)
