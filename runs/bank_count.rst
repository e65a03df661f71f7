Bank count from trial synthesis
===============================

The bank count ``BANKS`` may be 10 to 16, and is chosen by trial synthesis
as the value that brings the block nearest to the planned 50,000 cells. We
synthesized the full RTL of commit 9f7b470 at the slow corner with the
project's synthesis script, once at each count below, with the parameter
set from the script (``-parameter BANKS=N``) and nothing else changed.

.. list-table::
   :header-rows: 1

   * - ``BANKS``
     - Cells
     - Registers
     - Area, um2 (macros included)
     - Cells against 50,000
   * - 12
     - 56,275
     - 8,847
     - 24,952
     - +6,275
   * - 11
     - 53,100
     - 8,621
     - 23,185
     - +3,100
   * - 10
     - 51,131
     - 8,395
     - 21,494
     - +1,131

The 11-bank figures come from the same RTL an hour earlier (the 10- and
12-bank runs gave the same counts then and at 9f7b470). The counts fall by
about 2,500 cells a bank, mostly in the reclaimer's reference counts and
release decoders (32 cells a bank, each with a 4-bit count and a nine-way
merge) and the crossbar, which is one input narrower a bank for each of the
eight branches.

Ten banks come nearest, so the block is built with ``BANKS = 10``: 320
cells of eight flits (40 KB). The throughput derivation in the specification
(at most 4.75 bank accesses a cycle under fanout-4 load) leaves the banks
below half busy at 10. No value in the range reaches 50,000 cells, and no
function was cut or added to get nearer. The reclaimer, at about 21,000
cells of the 56,275 at 12 banks, is the unit that decides the count.
