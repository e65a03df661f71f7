Integration notes
=================

Polokwane-MCR is placed once in each router tile, eight times per die. This
page collects what the tile and the chip must provide and what they can rely
on. The port behaviour itself is in the interface specification.

Clocks and resets
-----------------

* ``clk`` (941 ps) and ``hclk`` (2.5 ns) may come from unrelated sources.
  Both pins are at the west end of the north edge. The block's own clock
  distribution starts at those pins, so the tile sees the insertion delay
  given in the hand-off figures, measured to every flop and SRAM clock pin.
* Both resets must be asserted at power-up. The fabric side starts in an
  unknown state until ``hresetn`` has been low for 4 ``hclk`` cycles, and
  the core needs ``rst_n`` low for 16 ``clk`` cycles with ``clk`` running.
* ``rst_n`` may be asserted without regard to ``clk``. ``hresetn`` must be
  released in step with ``hclk``, as AHB-Lite requires, because the slave
  takes a transfer in the first cycle after it.
* A core reset voids the credit state of both links. The upstream port and
  the eight downstream ports must be reset together with the core, and the
  downstream ports must send their initial credits no sooner than four
  cycles after they see ``rst_n`` released.

Link budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget at the block
   * - ``in_*`` (flit)
     - input 425 ps after the clock edge
   * - ``in_credit``, ``eg<b>_*`` (flit)
     - output 375 ps before the next edge
   * - ``eg<b>_credit``
     - input 470 ps
   * - ``ahb_*``, ``hresetn``
     - 1,250 ps each way on ``hclk``

Budgets count from the mean clock arrival at the block's registers, with a
``BUFx2_ASAP7_75t_R`` driver and 10 fF of load on each port. The ports have
a buffer each, so the tile sees one cell load on every input.

Pins and floorplan
------------------

The ingress link enters on the west edge level with the bank row. Branches
0 to 3 leave on the north edge and 4 to 7 on the south edge, west to east,
each in its own segment above or below the bank row. AHB-Lite, both clocks,
both resets, ``scan_en`` and ``scan_mode`` are at the west end of the north
edge, and the scan inputs and outputs are spread down the west edge, one
pair per chain band.

Signals use M1 to M7 only. M8 and M9 carry the power mesh, and the supply
pins are on M9. The tile's grid must connect to the block's M9 pins and
share the IR-drop budget of 3% with the block, whose own drop adds to the
tile's.

The block's IR-drop figure assumes that the tile's bumps land on its M9
pins as in the table below. Each pad is 16 um square and feeds every M9 pin
of its net that lies wholly under it, which is two or three pins at their
pitch of 5.4 um. A bump plan that is sparser over the block, or that leaves
out the east column of VDD bumps, needs a new drop figure.

.. list-table::
   :header-rows: 1

   * - Net
     - First bump centre (um, from the die's lower-left corner)
     - Pitch (um, both ways)
     - Bumps over the die
   * - VDD
     - 5.16, 18.0
     - 43.2
     - 28 (7 columns, 4 rows)
   * - VSS
     - 29.36, 39.6
     - 43.2
     - 24 (6 columns, 4 rows)

Registers and software
----------------------

``CTRL.ENABLE`` and the caps come out of reset at 1 and 4, so the block
forwards traffic without any register access. A core-side register access
takes four to six ``hclk`` wait states and answers ERROR while the core is in
reset, which ``STATUS.CORE_RESET`` shows.

Test
----

The block has 16 scan chains between ``scan_in[i]`` and ``scan_out[i]``.
Shift mode holds ``scan_en`` and ``scan_mode`` at 1 with both clocks at
10 ns. ``scan_mode`` also bypasses the core reset synchronizer, so ``rst_n``
acts directly in test. Chain 1 holds the ``hclk`` flops and the other fifteen the
``clk`` flops, so the tester must pulse each clock for its own chains. The
constraints time the ends of each chain against its own clock.

Hand-off views
--------------

``make views`` writes the hand-off views into ``build/flow/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mcr.gds``
     - the merged layout; the SRAMs stay as their abstract cells
   * - ``mcr.lef``
     - the abstract, with the supply pins on M9 and the signal pins on M4
       and M5
   * - ``mcr_slow.lib``, ``mcr_fast.lib``
     - timing models at the slow and fast corners, each written by a layout
       session that loaded that corner alone
   * - ``mcr.v``, ``mcr.spef``
     - the routed netlist without taps and fill, and its parasitics
   * - ``mcr_func.sdc``, ``mcr_shift.sdc``
     - the constraints of both modes

The timing models are written without the constraints' driving cells, so the
tile's own drivers are not counted twice. They leave out the path exceptions
between the clocks, so they are tighter than the block on those paths. Until
a whole sign-off run passes the views are not signed off, and the README says
which items are still open.
