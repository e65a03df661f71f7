Runs 6 and 7: west units in bands, layout flow as committed
===========================================================

Run 5 laid the registers of the five west units out evenly west of the bank row, below a corner kept
for the configuration registers, each unit in a band of rows as tall as its share of the registers,
with the bands in the order of a quick placement that does not spread the cells. All five units stayed
west, but that order put ingress at the south end (median y 15 um), far below its pins, which lie level
with the bank row. Run 6 orders the bands by the data flow instead, from north to south: admission
(below the configuration it reads), replicator, free map, ingress, reclaimer. Ingress now falls level
with the top of the bank row, where the write bus starts. The inferred clock gates also take SE from
scan_en now (run 5 used scan_mode), as synthesis expects, and the equivalence check passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
     - Run 6
   * - West-unit registers west of the row
     - 8%
     - 100%
     - 100%
   * - Ingress registers, median y
     - 133.9 um
     - 15.1 um
     - 116.1 um
   * - Setup worst slack (slow corner, ideal clocks)
     - +15.0 ps
     - +21.0 ps
     - +21.7 ps
   * - Hold worst slack
     - +12.2 ps
     - +8.7 ps
     - +8.8 ps
   * - Global route usage, overflow
     - 16.7%, 0
     - 19.0%, 0
     - 18.6%, 0

The picture of run 6 is ``run6_place_detail.png``, drawn by ``make flow-picture`` (``run1_place_detail.png``
shows run 1 for comparison). Stage run times on 8 pinned cores: floorplan 3 s, pdn 1 s, scan_swap 2 s, place_global 27 s,
scan_stitch 2 s, place_detail 14 s. The floorplan check passed every item and failed both altered copies
as it must::

    PASS scan_chains: 16 chains hold all 8845 scan flops; clk/rise 15 chains of 586 to 587, hclk/rise 1 chains of 54 to 54
    FAIL macro_orientation: bank bank_slice\[0\].u_ram.u_macro at x 48.912 is N, its place in the row wants FN (MY)
    FAIL pin_sides: in_valid sits on the east edge at 111.132, it belongs on the west edge within 55.296 to 139.296

The worst setup paths at placement, for the RTL:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Path
   * - ``u_reclaimer.cell_row[4].cell_column[1].count[3]``
     - +21.7
     - release cell compare (``port_cell[5]``), then a chain of five full adders into the count
   * - ``branch_slice[5].u_branch.credit[0][5]``
     - +33.1
     - egress credit counter
   * - ``u_admission.free_count[9]``
     - +41.7
     - the admission loop's free-cell count
   * - ``bank_slice[11].u_ram.u_macro/wd_in[5]``
     - +47.4
     - write bus from the west units to the far bank

Branches 0, 3, 4 and 7 still keep 35 to 54% of their registers in the neighbouring segment of
their strip. Their egress registers, queues and pins are in their own segments.

Run 7 is the same flow on a later netlist of the RTL (56,255 cells, starting utilization 47.7%). The
floorplan check passed again, the early sign-off (lock, placement, exceptions, constrained and sdc)
passed on its DEF, and the stitched netlist was proved equivalent to the RTL with ``scan_en`` held low.
Setup now misses by 19.8 ps (TNS -37.4 ps), within the goal of -47 ps, hold keeps +9.4 ps, and the
global route uses 18.7% of the tracks with no overflow. The worst path runs from bank 0's arbiter, in
the westmost channel, to branch 7 in the south-east corner::

    bank_slice[0].u_arbiter.grant[7]/QN        108.2 ps
    ... 22 cells of grant and row decode ...
    branch_slice[7].u_branch.current_row[6]/D  895.8 ps   slack -19.8 ps

Every grant of every arbiter reaches every branch's read tracking in the same cycle, so the far corners
pay about 200 um of wire. Registering the grant at the branch, or using it a cycle later, would take this
path off the list. The next two misses are branch 7's egress credit counter (-11.4 ps) and its
``current_bank`` register (-6.3 ps). In run 7, branches 0, 3 and 4 kept 54 to 69% of their registers in
the neighbouring segment.

Not run: clock tree, routing, DRC and IR drop. Timing uses ideal clocks and placement parasitics.
