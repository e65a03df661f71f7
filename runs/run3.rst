Run 3: anchored port and arbiter registers
==========================================

In place of regions, place_global.tcl now sets each port register beside its pin and each arbiter's
registers and clock gate in its bank's pin channel, holds them while the placer runs, and releases them
for detailed placement (1,306 port registers and 216 arbiter cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 3
   * - Branch registers in their own strip
     - 82%
     - 96%
   * - Arbiter registers in their own channel
     - few
     - all
   * - Setup worst slack
     - +30.4 ps
     - -10.5 ps
   * - Setup TNS
     - 0
     - -16.2 ps
   * - Global route usage, overflow
     - 16.0%, 0
     - 16.6%, 0

Every branch now sits in its own strip. The control registers of branches 0, 1, 3 and 7 still lay
largely in the next segment to the west (branch 3: 453 of 597). The descriptor queues then stood at the
west end of each segment with their pins facing west, so the control that reads them was drawn across
the segment's west boundary. Run 4 moves each queue to the east end of its segment.

The setup miss (credit counters of branch 4) is within the goal of -47 ps. This run's netlist and area
were not recorded.
