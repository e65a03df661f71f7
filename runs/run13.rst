Run 13: M5 straps over the queues, port buffers held
====================================================

Three fixes for run 12: each descriptor queue's grid has M5 straps of its own at 1.08 um, joined to the
core's M6 straps; an inferred gate whose registers spread over more than 30 um (50 before) is made an
ICGx8DC; and the buffer beside every port is held against repair from the clock tree on. The flow ran from
a clean build to GDS in about three minutes on eight pinned cores, and ``signoff run signoff/mcr.toml
--record`` gave ``SIGNOFF FAIL``, with 26 checks passed and two failed: ir and mutants.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - Setup slack, func, SS (sign-off)
     - +4.5 ps
     - +3.6 ps
   * - Hold slack, worst of both modes (FF)
     - +8.5 ps
     - +8.8 ps
   * - Clock slew at registers, TT
     - 62.7 ps, 4 pins over 60
     - 54.8 ps
   * - Ports without a buffer
     - 2
     - 0
   * - IR drop, VDD / VSS
     - 7.3% / 6.5%
     - 3.15% / 5.06%
   * - Mutants caught
     - 70%
     - 83.3%
   * - Insertion delay, skew (own check, no derate)
     - 297.1 ps, 50.0 ps
     - 315.2 ps, 57.1 ps
   * - Hold buffers, SLVT cells (own checks)
     - 3.98%, 3.52%
     - 4.37%, 3.31%

Stage times: floorplan 3 s, pdn 1 s, scan_swap 2 s, place_global 20 s, scan_stitch 1 s, place_detail 7 s,
cts 8 s, cts_repair 17 s, shift_hold 5 s, global_route 22 s, detail_route 26 s, eco 15 s, final 9 s, and the
GDS merge about 15 s. The global route used 18.5% of the tracks with no overflow, and the router's check,
sign-off's routing check and drc found nothing.

The misses that remain::

    fail drop/VDD: 3.1463 % (at most 3), 22 mV at branch_slice[3].u_queue_ram.u_macro (264.692, 170.208)
    fail drop/VSS: 5.0621 % (at most 3), 35.4 mV at branch_slice[7].u_queue_ram.u_macro (264.692, 9.936)
    fail all: 83.333 % (at least 85), 25 of 30 caught

The queue straps took the worst VDD drop from 51 to 22 mV. Both worst points are the queues in the
east corners, which lie between bump columns; the next step is a bump pad over each corner queue or wider
M6 straps above the queues, which was not tried. The mutant score is the testbench's. Both stand in
``signoff/pending``.

Not checked in this run: the shift simulation through the chains and the four-state reset check, which
are not part of this flow.
