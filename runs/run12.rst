Run 12: hold ECO on the routed database, denser M8 and M9
=========================================================

The RTL changed between runs 11 and 12, and synthesis gave 51,636 cells (8,473 flops). This run adds the
``eco`` stage after ``detail_route``: on the routed database with extracted parasitics it repairs hold in
the shift mode at both corners, pads the first loads of ``scan_in``, ``rst_n`` and ``hresetn`` to 5 ps, and
routes the changes incrementally. The M8 and M9 straps moved to a 10.8 um pitch, and the sign-off
configuration now takes each bump as its 16 um pad on the strap below it.

The first try of the ECO left the functional mode 121 ps short at the slow corner, on paths from
``scan_in`` to the first register of a core chain::

    scan_in[7] (input port clocked by hclk) to u_ingress.flit_data[124]$_DFFE_PP_/SI
    425.0  571.9 v input external delay
    ... 13 hold buffers, then HB1xp67 and HB4xp67 (RVT) from the ECO ...
    -121.1   slack (VIOLATED)

The functional constraints bound these paths to one core period after the 425 ps link budget, which leaves
about 350 ps at the slow corner, while the shift mode wants about 130 ps at the fast corner against the
fabric clock's mean arrival. The placement repairs had put 425 ps in. Two changes: the ECO now reads the
flow's list of cells that repair may not use (it had taken RVT delay cells), and it takes hold buffers back
off the ``scan_in`` paths, from the register's side, while their early slack in the shift mode stays above
12 ps. It took 44 buffers off, and the slow corner's setup came to +2.2 ps in the flow.

``signoff run signoff/mcr.toml --record`` then gave ``SIGNOFF FAIL``. Slack passed in both modes at every
corner, as did bench, coverage, gatesim, power, drc, lvs and routing.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 11
     - Run 12
   * - Setup slack, func, SS
     - +32.2 ps
     - +4.5 ps
   * - Hold slack, shift, FF
     - -28.6 ps
     - +8.5 ps
   * - IR drop, VDD / VSS
     - 12.8% / 15.7%
     - 7.3% / 6.5%
   * - Average VDD drop
     - 30 mV
     - 3.1 mV
   * - Clock latency, skew
     - 275 ps, 44.2 ps
     - 266 ps, 42.6 ps

The misses::

    fail drop/VDD: 7.2567 % (at most 3), 50.8 mV at branch_slice[3].u_queue_ram.u_macro (264.692, 170.208)
    fail slew/func/TT: 62.739 ps (at most 60), u_reclaimer.port_cell[8][1]$_DFFE_PP_/CLK; 4 of 8475 pins over
    fail port_buffers: 2 ports meet logic with no buffer or pad between: ahb_haddr[10], ahb_haddr[11]
    fail all: 70 % (at least 85), 21 of 30 caught

The grid itself is now sound, and the worst drop is local to the descriptor queues: the drop at a corner
queue is 51 mV against 3 mV on average. A queue is 6.08 um wide, so a single core M5 strap of each net
(0.12 um, 3.9 ohm/um) feeds it. The slow clock edges are on ``clockgate$_260``, an ICGx4 driving seven
registers spread over just under 50 um. The setup repair behind the tree had taken out the port buffers
of ``ahb_haddr[10]`` and ``ahb_haddr[11]``. The mutant score belongs to the testbench.

Run 13 gives each queue M5 straps of its own at a fifth of the core pitch, lowers the span above which an
inferred gate becomes an ICGx8DC to 30 um, and holds every port buffer against repair.

Pictures of this run: ``run12_final.png`` (routed layout), ``run12_clock.png`` (clock nets alone) and
``run12_congestion.png`` (a global route by OpenROAD on the final DEF, for the picture only; its capacities
differ from the flow's router).
