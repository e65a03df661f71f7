Run 1: first placement of the full netlist
==========================================

This was the first run of the layout flow on a netlist of the whole RTL (58,130 standard cells, 8,869
flops, 20 macros). The outline was sized from it, as the settings show: 26,253 um2 of cells with scan
and macros at 48% gives a core of 287.712 x 190.35 um in a 292.032 x 194.67 um die. All six stages
ran, in 56 s, and the floorplan check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Starting utilization
     - 47.9%
   * - Setup worst slack (slow corner, ideal clocks)
     - +30.4 ps
   * - Hold worst slack
     - +12.9 ps
   * - Global route
     - 16.0% of the tracks, no overflow
   * - Area after placement
     - 27,041 um2

Timing and routing were not the problem. The picture (``run1_place_detail.png``, drawn by
``make flow-picture``) and the register
positions were: the placer did not keep the branches in their segments.

::

    branch 7: 415 of 597 registers in the north strip, 102 of them its egress data register
    branch 0: 357 of 597 registers in other segments of its strip
    arbiters of banks 0 to 11: register medians between x = 146 and 180 um, above banks 4 to 6

The four branches of a strip read the same twelve banks, and the twelve arbiters serve the same eight
branches, so wire length gives the placer no reason to keep a branch or an arbiter next to its own
segment or bank. The west units, by contrast, stayed mostly west of the row (reclaimer 61%).

Run 2 tried region guides for the branches, the channels and the west units. DRC, clock tree and
routing were not run at this stage.
