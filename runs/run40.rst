Run 40: mcr-lp with the narrowed read gate, at its RTL freeze
=============================================================

Run 39 passed, but the bench showed the queue read gates open far more often than the stores were read: the cover
``|holds_words`` stays open while a VC holds stored words and waits for credits with a full front. In the ``stall``
run that was 258,857 openings for 146,992 reads, and in ``latency`` 20,330 for 467. A branch whose egress backs up
would then pay 2.86 mW for its read clock for as long as it waits, which the workload's busy window never shows.

The read gate now opens on ``|may_read``, where a VC may be read only with words in its store, no half of the last
word read left for it, and room in its front or at least one credit to start its head packet (commit 0b2bb24,
specification, Macro clock gates). Each term is a register or a compare of registers, and each is implied by the
exact read enable, so the cover still holds every read. The bench then gave:

.. list-table::
   :header-rows: 1

   * - Run
     - Store reads
     - Read gate openings, run 39's cover
     - Read gate openings, run 40's cover
   * - ``stall``
     - 146,992
     - 258,857
     - 170,713
   * - ``latency``
     - 467
     - 20,330
     - 467
   * - ``write_vs_read``
     - 7,358
     - 32,961
     - 7,555
   * - ``random``
     - 26,375
     - 88,670
     - 43,246

Every run passed with no miss of the gating assertion (``make gate-bound-lp``), and the assertion still reported
misses in five runs on a copy whose read gate opens a cycle late (``make gate-bound-lp-fails``). The directed cases
and the mutants they answer passed (``make cases-lp``, ``make cases-lp-mutants``).

Run 40 is ``make signoff-lp SIGNOFF_FLAGS=--record`` at commit 0b2bb24, from synthesis on::

    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS mcr-lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks that followed stopped on a fault of our targets, not of the layout: ``macro-pins-lp`` depended on
``flow-lp``, and run from the version's own make, which names the version's RTL list, it wrote release 1.2's
sources again from that list, so every later check found no RTL. The target now reads the layout as it stands
(``lp/lp.mk``). With the sources written again, make found the layout up to date, and ``make own-checks-lp`` passed
every own check on run 40's layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 39
     - Run 40
   * - Cells after synthesis
     - 52,250 standard cells
     - 52,400 standard cells
   * - Setup slack, func, SS / TT / FF
     - +47.4 / +279.6 / +316.0 ps
     - +49.6 / +284.0 / +316.4 ps
   * - Hold slack, both modes, SS / TT / FF
     - +19.4 / +18.9 / +12.4 ps
     - +19.9 / +20.0 / +13.0 ps
   * - Hold into the macros, FF
     - +21.0 ps
     - +20.1 ps
   * - Power on the busy window, TT
     - 91.256 mW
     - 91.318 mW
   * - Static IR drop, VDD / VSS
     - 1.02% / 1.22%
     - 1.07% / 1.14%
   * - clk insertion and skew, SS / FF
     - 294.6 and 42.0 / 195.7 and 35.4 ps
     - 291.5 and 52.8 / 198.8 and 43.0 ps
   * - hclk insertion, SS / FF
     - 148.0 / 84.3 ps
     - 171.2 / 103.4 ps
   * - Macro clock pins: arrival at SS, edge at SS / FF
     - 265.3 to 287.4 ps, 28 to 30 / 15 to 16 ps
     - 257.6 to 284.7 ps, 28 to 30 / 15 to 16 ps
   * - Clock edge at the registers, TT
     - 25.9 ps
     - 29.4 ps
   * - Hold-buffer and SLVT shares
     - 2.98%, 3.25%
     - 3.51% (3,822 buffers), 3.33%
   * - Idle ratio of standard-cell power
     - 4.42%
     - 4.02% (0.996 of 24.796 mW)
   * - Coverage, lines and branches; mutants caught (all, control)
     - 100%, 97.6%; 27 of 30, 16 of 20
     - the same, with the same survivors

The earliest clk pin at the slow corner is a branch 4 register at 238.7 ps, 52.8 ps under the latest (a reclaimer
register at 291.5 ps), where run 39's earliest was a bank clock pin at 252.7 ps. The spread is the tree builder's
and the balancing's on a placement that differs from run 39's in every cell, and it stays well inside 80 ps.

Census of the routed layout (``runs/run40_worst_paths.txt``)::

    class                              failing  near    worst       TNS stages  worst path
    event_counters                           0     1     43.3       0.0     21  u_config...g_counter[5].count[1] -> ...count[31]
    write_bus_far_bank                       0   128    159.1       0.0     10  bank_slice[9].u_arbiter.held -> bank_slice[9].u_ram.u_macro/wd_in[9]
    leaf_gate_enables                        0    26    261.4       0.0      7  branch_slice[4].u_branch.current_bank[7] -> bank_slice[7].u_ram.u_clock_gate.u_icg/ENA

Placed, with ideal clocks, the same classes read +183.6 and +394.8 ps, and the worst endpoint +40.2 ps. The worst
leaf-gate enable is now a bank's: the branch's read request, the bank's ``ram_enable`` and the gate's early clock.

The power census of run 40 matches run 39's to within 0.1 mW on every item: the queue clocks take nothing and the
bank clocks 5.717 mW, since the workload's busy window never fills a store.

The macro clock pins, one by one at both corners, are in ``runs/run40_macro_pins.txt``.

Not run: the hand-off views, so the LEF was not compared with release 1.2's.

Run 41 repeated it from a fresh clone of commit d667698 with an empty build folder and an empty HOME: ``make
signoff-lp`` rebuilt the layout from synthesis to the same final DEF (sha256 5b043c57ebf0070e...), ended ``SIGNOFF
PASS mcr-lp`` with the record check judged against run 40 (22 of 22 items), and passed every own check, in 21.8
minutes. The lock check found no locked copies there to compare, and was not applicable.
