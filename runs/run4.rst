Run 4: descriptor queues at the east end of their segments
==========================================================

Each queue now stands at the east end of its branch's segment, still against the core edge with its
pins facing west, and the branch's egress pins take the rest of the segment. The netlist was a later
synthesis of the same RTL (56,758 cells, 8,845 flops).

.. list-table::
   :header-rows: 1

   * - Branch registers in own segment
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Run 3
     - 271
     - 285
     - 596
     - 144
     - 547
     - 537
     - 514
     - 144
   * - Run 4
     - 594
     - 549
     - 565
     - 543
     - 172
     - 546
     - 544
     - 429

Setup worst slack was +15.0 ps, hold +12.2 ps, global route 16.7% with no overflow, area 27,016 um2.

The picture showed a new fault. With the branches anchored at both edges, the west units left the area
west of the bank row for the middle of the north strip::

    u_reclaimer  2162 registers, 0% west of the row, median x 188.6 um
    u_free_map    413 registers, 0% west of the row, median x 187.3 um

Run 5 lays their registers out west of the row before placement.
