Run 9: clock tree, routing, GDS and the first whole sign-off
============================================================

This run took the placed database (51,113 cells, 8,393 flops, setup worst slack -3.5 ps and hold +9.4 ps at
placement with ideal clocks) through the new stages: ``cts``,
``cts_repair``, ``global_route``, ``detail_route``, ``final`` and the GDS merge, and then ran the sign-off
command in full.

Clock distribution
------------------

The tree was worked out at placement before the run, each step from the one before. Latencies are the
latest register or SRAM clock pin of ``clk`` at the slow corner with the late derate, on placement
parasitics.

.. list-table::
   :header-rows: 1

   * - Step
     - Latest sink
     - What limited it
   * - Hand trunk (BUFx16f every 60 um), one spine net, tap buffers, LVT
     - 622 ps
     - The trunk took 171 ps to the spine, and the tree builder put two buffers between each tap and
       its gates, since the ungated loads of a tap pulled its root buffer 40 um away.
   * - Gates on the spine itself, RTL gates upsized to ICGx4
     - 513 ps
     - The inferred gates (eight registers at most) each got a tree of three levels.
   * - Inferred gates drive their registers without a tree
     - 452 ps
     - The west tap came last on a spine driven from the middle channel, and the reclaimer's subtree under
       it is the deepest.
   * - Trunk forked above the bank row, one arm driver per half of the taps, SLVT clock cells
     - 377 ps
     - Leaves that carried an SRAM clock pin (25 fF, fifty register pins' worth) had edges of 110 to 123 ps.
   * - Each SRAM clock pin on a buffer of its own at its gate tree's leaf level
     - 324 ps
     - Skew only: 74 ps (configuration corner) to 324 ps (reclaimer).

The balancing step then padded the early subtrees. A first version counted a pad buffer at 14 ps, padded
some groups past the latest sink and made it later in every round (324 to 414 ps). Counting each pad at
the upper end of its delay (24 ps) and rounding down keeps the latest sink where it is. Padding sink by
sink within a subtree that spreads less than 20 ps added 500 buffers a round for little, so such a subtree
is padded only as a whole.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup worst slack (SS)
     - Hold worst slack (SS, FF)
     - Notes
   * - cts, before repair
     - -43.7 ps
     - -52.0, -36.7 ps
     - clk latency 289 to 339 ps, skew 50 ps (placement, late derate)
   * - cts_repair
     - +31.5 ps
     - +20.2, +9.9 ps
     - 2,356 hold buffers
   * - global_route
     - +29.2 ps
     - +23.2, +8.7 ps
     - 18.5% of the tracks, no overflow
   * - detail_route
     -
     -
     - no violation in the router's check
   * - final (extracted)
     - +36.0 ps
     - +7.1, +8.8 ps
     -

The hand-off figures on the routed, extracted design: insertion delay 310.0 ps and skew 50.6 ps across 8,367
clock pins of ``clk`` (26 of them on SRAMs), hold buffers 3.36% of the standard cell area, SLVT 4.55% of
the cells.

A first global route with the platform's cut of a quarter on every layer overflowed by 534 tracks, 484 of
them on M6, where both write buses cross the bank row between the power straps. Without the cut it routed
with no overflow, and the detailed route closed with no violation.

The sign-off run (``signoff run signoff/mcr.toml``) ended ``SIGNOFF FAIL``. Routing, drc, lvs, placement,
grid, macros, equiv, rtl, crossings, structure, sdc, constrained and exceptions passed. These failed::

    FAIL  electrical   fail slew/func/SS: 10 pins over; worst load_slew13587/A 0.3366 ns (at most 0.32)
    FAIL  slack        fail removal/shift/SS: -0.029328 ns, rst_n to u_reset_sync.stage1$_DFF_PN1_/SETN
                       fail hold/shift/SS: -0.17605 ns, hresetn to u_config.u_cdc.u_fabric_reset_sync.stage1$_DFF_P_/D
                       fail output_hold/shift/FF: -0.036745 ns, u_config.u_cdc.fabric_read_data_q[18]$_DFFE_PP_/QN to scan_out[1]
    FAIL  clocks       fail slew/func/TT: 66.226 ps (at most 60), u_reclaimer.cell_row[12].plane_1[3]$_DFFE_PP_/CLK; 4 of 8395 pins over

The testbench did not build at the time (``Reference to 'packet_t' before declaration``), so bench,
coverage, mutants, gatesim, power, ir and the goals could not run.

The slew misses are on the scan_en tree that feeds the clock gates, which the move of the gates to the
taps stretched. The repair behind the tree did not touch it, because scan_en is under case analysis. All
slack misses are in the shift mode, which the flow had not timed: there both clocks come from one tester
clock, so the functional crossings are held to hold checks. The four slow clock edges are on inferred
gates whose registers spread over more than 50 um. Run 10 takes these on.
