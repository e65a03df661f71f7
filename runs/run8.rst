Run 8: ten banks
================

Trial synthesis put the 12-bank RTL at 56,275 cells against a plan of about
50,000, and 10 banks at 51,131 (``runs/bank_count.rst``), so the block is now
built with ``BANKS = 10``. The floorplan takes the bank count from the
settings, lays the row as five mirrored pairs, and the core was sized again
from the 10-bank netlist: 51,113 standard cells of 7,075.7 um2, 611.8 um2 of
scan twins and 14,862.0 um2 of macros need 46,978 um2 at 48%, which gives a
core of 266.652 x 176.310 um (4,938 sites by 653 rows) and a die of
270.972 x 180.630 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7 (12 banks)
     - Run 8 (10 banks)
   * - Cells after synthesis
     - 56,255
     - 51,131
   * - Core, um
     - 287.7 x 190.4
     - 266.7 x 176.3
   * - Starting utilization
     - 47.7%
     - 48.0%
   * - Setup WNS, placed, ideal clocks, slow corner
     - -19.8 ps
     - -3.5 ps
   * - Hold worst slack
     - +9.4 ps
     - +9.4 ps
   * - Global-route overflow
     - 0
     - 0

The floorplan check passed every item (outline, utilization, five MY-R0
pairs, keep-outs, pin sides, routing layers, 16 chains of 555 to 557 ``clk``
flops and one of 54 ``hclk`` flops, the ``scan_en`` tree). The worst path
of run 7, an arbiter grant into the far branch's read pointer, gained from
the narrower row. Clock tree, routing and the sign-off checks after placement
were not run here.
