Run 11: whole sign-off after the shift-mode repair
==================================================

The flow of run 10, with the first loads of ``scan_in``, ``rst_n`` and ``hresetn`` padded to 30 ps of
early slack at placement, ran to GDS and through ``signoff run signoff/mcr.toml --record``. The testbench
built again by then, so the bench, power and IR checks ran for the first time. The verdict was ``SIGNOFF
FAIL``: coverage, mutants, gatesim, ir and slack failed, and bench was open.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Value
   * - Setup slack, func, SS
     - +32.2 ps
   * - Hold slack, func, FF / SS
     - +7.2 / +12.5 ps
   * - Hold slack, shift, FF
     - -28.6 ps, 117 endpoints
   * - Clock latency, skew, slew (clocks check)
     - 275 ps, 44.2 ps, 51.2 ps (all items passed)
   * - Power at full load
     - 140.4 mW, 115.0 of it in the macros
   * - IR drop, VDD / VSS
     - 12.8% / 15.7% (limit 3%)
   * - DRC, router violations
     - 0, 0

Coverage, mutants and gatesim failed on the two RTL faults that ``tb/pending`` lists (``test=stall`` and
``test=write_vs_read``), which fail on the RTL as on both netlists. They are not the layout's.

Slack
-----

The pads of the port paths did not hold on the routed wires: the worst removal at the reset
synchronizer's set read +36.4 ps at placement and -8.1 ps at FF after routing. The functional crossings
in the shift mode, which the placement repair had left at 10 ps, came out up to 28.6 ps short::

    fail removal/shift/FF: -0.008128 ns (at least 0), rst_n to u_reset_sync.stage1$_DFF_PN1_/SETN
    fail hold/shift/FF: -0.028575 ns (at least 0), u_config.u_cdc.held_write$_DFFE_PP_/QN to u_config.u_core_registers.enable$_SDFFE_PP1P_/D; 117 of 19581 endpoints miss

Estimates at placement therefore cannot settle the shift mode's hold. A new stage, ``eco``, repairs hold
in the shift mode on the routed database with its extracted parasitics, pads the port paths there, and
routes the changes incrementally.

IR drop
-------

The sources were 28 bumps for VDD and 24 for VSS, each a single point on an M9 strap. The worst drop
was at the descriptor queues in the corners, whose current runs up to 37 um of M9 strap (0.25 ohm/um)
from the nearest bump::

    fail drop/VDD: 12.782 % (at most 3), 89.5 mV at branch_slice[3].u_queue_ram.u_macro (264.692, 170.208)
    fail drop/VSS: 15.725 % (at most 3), 110 mV at branch_slice[6].u_queue_ram.u_macro (214.492, 9.936)

The average drop was 30 mV, 4.3% of VDD, at 2.9 W/mm2. Run 12 halves the pitch of the M8 and M9 straps
(10.8 um), centres the bump rows on the die, and takes each bump as its 16 um pad on the strap below it
(eight points along 14 um) in place of a single point.
