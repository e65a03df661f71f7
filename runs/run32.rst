Run 32: the grade without the route hold margin of 18 ps and without hclk's padding
==================================================================================

Run 31 signed off the grade with two settings that cost the whole block to answer a few paths. The route hold
margin of 18 ps covered one port path (scan_in[1] into the hclk chain, 8.7 ps at the fast corner on a trial at
14 ps) and added 4,717 hold buffers at global route. hclk's tree was padded to clk's latest sink (287.0 ps at the
slow corner) so that the shift mode, which times both clocks from one tester edge, put no hold padding on the
functional crossings from hclk into clk. Run 32 takes the same RTL (frozen at 3a68aa7) through the flow at commit
adf7b7e with both removed at their cause.

Shift-mode exception on the crossings
-------------------------------------

No shift cycle captures a crossing between the two clocks. Chain 1 holds only the 54 hclk flops and the other
fifteen chains only clk flops, so every chain link starts and ends on one clock, and the crossings end on functional
data and enable pins. The grade's shift mode (``constraints/shift_1200.sdc``) is release 1.2's with one addition:
``set_false_path -hold`` from each clock to the crossing endpoints of the other, named pin by pin pattern. Setup
stays timed in the shift mode, and the functional mode keeps its one-period bounds unchanged.

``make shift-crossings-1200`` lists, from the timer on the routed layout at both corners, every endpoint of a hold
or removal path from one clock into the other under release 1.2's shift constraints, and the pins that the
exception names as the timer writes them back. It fails unless the two lists are equal, no named pin is a chain
link, no hold path between the clocks is left, and every chain link keeps its hold check::

    hclk->clk: 431 crossing endpoints, 431 pins named, 0 hold paths left
    clk->hclk: 34 crossing endpoints, 34 pins named, 0 hold paths left
    chain links: 8658, of which 8658 end a hold path without the exception and 8658 with it
    shift-crossings: PASS

Without the exception the worst of these endpoints would miss hold by 125.7 ps (``u_fabric_reset_sync.stage1``,
from ``hresetn``), which is the padding that run 29 put on them. ``make shift-crossings-1200-fails`` sees the
listing fail on a copy of the constraints that also names the SI pins of ``fabric_read_data_q`` and on one that
leaves the event counters out. The first draft named the error registers with ``error*`` and also caught
``error_events``, and the listing failed on it (5 pins named that end no crossing). The sign-off command did not
read the escaped bracket that replaced it, so the pattern now ends on the registers' cell suffix.

hclk's tree then takes its own length again, 144.4 ps at the slow corner. It kept 44 pad buffers that balance its
own sinks (skew from 94.0 to 13.7 ps at placement), as in run 29. The 8 pads in front of the whole tree, which had
moved every hclk sink 143 ps later in run 31, are gone, so the clock pad buffers number 159 against 167.

Hold repair on the routed database in both modes
------------------------------------------------

The repair on the global routes goes back to 14 ps. The ECO on the routed database (``flow/eco.tcl``) now repairs
hold to 12 ps at both corners in the functional mode and then in the shift mode (``eco_function_hold``, set for the
grade only), on the parasitics extracted from the routed wires. The session reads the functional constraints first
and then takes them off by starting a new timing mode, since constraints read over each other mixed the two modes
on the first trial (the shift mode's 3 ns port delays stayed on ports that the functional mode bounds otherwise).
Sign-off reads about 1 ps less than the flow, so 12 ps in the flow leaves the 10 ps that the block keeps for the
tile.

Two trial copies (``build/g1200/expA`` and ``expB``) judged the margin at global route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells added on the global routes
     - Cells added by the ECO
     - Hold buffers (share)
     - Routed cells
   * - 14 ps at global route (kept)
     - 2,019
     - 1,819
     - 5,612 (4.81%)
     - 68,062
   * - 10 ps at global route
     - 1,161
     - 2,559
     - 5,492 (4.73%)
     - 67,942

10 ps saved 120 hold buffers and moved 740 more cells into the routed ECO, so we kept 14 ps. Both trials ended
with 12.5 and 12.1 ps of hold at the fast corner in the flow. The final layout of run 32 is the same DEF as the
trial at 14 ps (sha256 24c3c8e7...), built twice in two folders.

Sign-off
--------

``make signoff-1200 SIGNOFF_FLAGS=--record`` at commit adf7b7e::

    PASS  slack        45 of 45 items passed
    PASS  sdc          21 of 21 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    SIGNOFF PASS mcr-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    shift-crossings: PASS
    signoff-1200: the sign-off command and every own check passed

``--record`` wrote run 32's figures to ``runs/signoff.csv`` under ``mcr-1200``, in place of run 31's. The record
moved on its exception figures as expected (exceptions 11 to 13, excepted endpoints 9,753 to 10,218).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (941 ps, run 25)
     - Grade, run 31
     - Grade, run 32
   * - Setup slack, functional mode, SS / TT / FF
     - +36.4 / +262.4 / +305.7 ps
     - +43.4 / +164.8 / +206.2 ps
     - +40.1 / +161.4 / +205.5 ps
   * - Hold slack, both modes, FF / TT / SS
     - +10.4 / +17.8 / +21.1 ps
     - +13.2 / +19.0 / +23.0 ps
     - +13.2 / +16.3 / +16.0 ps
   * - Endpoints under 15 ps of hold at FF, functional mode
     - not recorded
     - 7
     - 47
   * - Hold buffers, area share (own check)
     - 3.88%
     - 7,064, 5.84%
     - 5,612, 4.81%
   * - Routed standard cells
     - 65,588
     - 69,537
     - 68,062
   * - SLVT cell share (own check)
     - 7.11%
     - 3.32%
     - 6.03%
   * - Power on the busy window (TT), SRAM macros of it
     - 141.9 mW, 115.0 mW
     - 152.1 mW, 122.2 mW
     - 152.1 mW, 122.2 mW
   * - Standard-cell idle power against busy (TT, own check)
     - 4.10%
     - 4.15%
     - 4.18% (1.265 / 30.274 mW)
   * - Static IR drop, VDD / VSS
     - 1.48% / 2.04%
     - 1.75% / 2.39%
     - 1.72% / 2.44%
   * - clk insertion delay / skew, slow (own check)
     - 293.0 / 34.7 ps
     - 295.7 / 44.2 ps
     - 295.9 / 46.2 ps
   * - clk insertion delay / skew, fast (own check)
     - 195.7 / 37.1 ps
     - 192.4 / 34.1 ps
     - 191.9 / 33.8 ps
   * - hclk insertion delay, slow / fast (own check)
     - 139.2 / 81.1 ps (run 16)
     - 287.0 / 161.4 ps
     - 144.4 / 82.2 ps
   * - Mean clock arrival, clk / hclk, slow (sign-off)
     - 267.5 / 129.5 ps
     - not recorded
     - 260.3 / 132.7 ps
   * - Wire length
     - 904,745 um
     - 848,813 um
     - 842,772 um

The worst hold endpoint is now a chain link in branch 4 (``out_data[69]`` into ``out_data[68]``, +13.2 ps), and
scan_in[1]'s path into the hclk chain reads +19.9 ps (+13.4 in run 31). The hold buffers fell by 1,452, and the
share by a quarter, but it stays above release 1.2's 3.88%: the grade's chain links and port paths get their hold
at the shorter period's clock tree, and the 12 ps of the ECO sits above release 1.2's 5 ps.

The SLVT share rose from 3.32% to 6.03%. It comes from the setup repair on the global routes, which started at
-7.1 ps here against +1.4 ps in run 31, since every stage after the tree started from a different hclk tree and ended with 4,102 SLVT
cells against 2,312. The limit is 28%.

Open
----

- Hold at the fast corner keeps 3.2 ps over the 10 ps for the tile, and 47 endpoints lie under 15 ps.
- The exception names the crossing endpoints by pattern. The error registers' pattern rests on the cell suffix that
  synthesis gives (``_SDFF_PP0_``). The listing fails if a new netlist moves any pin in or out.
- Not checked: the DRC deck ran on the windows that the command draws. The SRAMs are abstract views with typical
  timing only, so their paths, the macro power and the IR figure are estimates, and the IR figure rests on the
  assumed bump plan.

.. image:: run32_final.png

The picture is drawn from the trial copy at 14 ps, whose final DEF is the same file.
