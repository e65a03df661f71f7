Run 10: shift-mode hold, the scan_en tree and wide clock gates
==============================================================

Three fixes for the misses of run 9:

* ``repair_design`` behind the tree and on the global routes now takes ``-case_ports`` and leaves 20% of
  room under the slew and load limits, so the scan_en tree to the moved gates is repaired too.
* A new stage, ``shift_hold``, reads ``constraints/shift.sdc`` behind the tree and repairs hold at both
  corners, between ``cts_repair`` and ``global_route``.
* An inferred gate whose registers spread over more than 50 um is made an ICGx8DC in place of an ICGx4.

``signoff run signoff/mcr.toml --only slack,electrical,clocks`` on the routed result:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 9
     - Run 10
   * - Slew over the limit (func and shift, SS)
     - 10 pins, worst 336.6 ps
     - none
   * - hold/shift/SS
     - -176.1 ps, 55 endpoints
     - -6.6 ps, 1 endpoint
   * - hold/shift/FF
     - -106.6 ps, 74 endpoints
     - -19.1 ps, 15 endpoints
   * - removal/shift/SS at the reset synchronizer
     - -29.3 ps
     - -58.1 ps
   * - output_hold/shift at scan_out[1]
     - -36.7 ps
     - met

The clock check of this run was stopped before it ended and was not judged. The placement figure for skew
fell from 50.4 to 37.3 ps (late derate), and on the routed design it was 50.2 ps (no derate).

The remaining misses are paths from ports that start at the mean clock arrival::

    fail removal/shift/SS: -0.058098 ns (at least 0), rst_n to u_reset_sync.stage1$_DFF_PN1_/SETN
    fail hold/shift/FF: -0.019126 ns (at least 0), scan_in[9] to u_reclaimer.free_cells[303]$_SDFF_PP0_/SI

Hold repair does not treat removal at the synchronizer's set, and it left the scan_in paths at its 10 ps
margin, which the routed wires took back. The repair's margin applies to every endpoint, the chains'
thousands of shift paths included, so it was not raised. Instead ``shift_hold`` now pads the first loads of
``scan_in``, ``rst_n`` and ``hresetn`` one buffer at a time until their early slack at both corners is
30 ps, and holds those buffers against later repair. That put 18 buffers in, and removal at the
synchronizer's set read +36.4 ps at placement. Run 11 checks it in a whole sign-off run.
