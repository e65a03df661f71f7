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

``make views`` writes the hand-off views of the routed layout into
``build/flow/views`` and then checks them against the block. The figures
below come from the layout of run 15.

.. list-table::
   :header-rows: 1

   * - File
     - Corner
     - Contents
   * - ``mcr.gds``
     - any
     - the merged layout, with the SRAMs as their abstract cells
   * - ``mcr.lef``
     - any
     - the abstract, with the supply pins on M9 and the signal pins on M4
       and M5
   * - ``mcr_slow.lib``, ``mcr_fast.lib``
     - SS, FF
     - timing models, each written by a layout session that loaded that
       corner alone
   * - ``mcr.v``
     - any
     - the routed netlist without taps and fill
   * - ``mcr_slow.spef``, ``mcr_fast.spef``
     - SS, FF
     - the parasitics, equal in both files
   * - ``mcr_func_slow.sdc``, ``mcr_func_fast.sdc``
     - SS, FF
     - the functional constraints as resolved at that corner
   * - ``mcr_shift_slow.sdc``, ``mcr_shift_fast.sdc``
     - SS, FF
     - the shift constraints as resolved at that corner

The LEF and both timing models are also committed under ``views/``.
``make views-commit`` copies the built ones there, and sign-off fails when
the committed files differ from the ones it has just built. A view built
twice is the same file, because the writers' tool lines are replaced by our
own first line and the GDS and SPEF dates are taken out.

Our constraint files count each port budget from the mean clock arrival at
the block's registers, which only a timing session on the routed layout can
measure. The views therefore hold them as the timer resolves them after
the tree. Each budget is a plain number against the clock pin of the
register nearest the mean, so the files need no helper script. That
register is picked at one corner, and the one picked at the slow corner sits
off the mean at the fast corner. Timed at the fast corner, the slow file
moves port slacks by up to 17.8 ps against the source constraints, so each
corner has its own file. Use the files of one corner together.

The kit has a single set of extraction rules, with no slow or fast
variant, so both SPEF files hold the same nominal extraction. They differ
only in name, which pairs each with its corner's model. Sign-off extracts
again and adds its own via resistances, which is why its slacks differ
slightly from ours below.

The timing models are written without the constraints' driving cells, so
the tile's own drivers are not counted twice. Their clock-to-output arcs
leave out the 5% derates, which the tile's derates put back, while their
setup and hold arcs include them. They leave out the path exceptions
between the clocks and on the resets, so they are tighter than the block on
those paths.

``make views-check`` compares the views with the block as follows:

.. list-table::
   :header-rows: 1

   * - Views
     - Compared with
     - Tolerance
     - Run 15
   * - ``mcr.lef``
     - size, pins, pin layers and pin shapes of the final DEF
     - none
     - equal (270.972 x 180.63 um, 1,458 pins)
   * - each ``.lib``
     - the block's own timing of the same port paths at that corner, for
       5,560 arcs of the ingress, egress and AHB ports
     - 5 ps for setup, 1 ps for the others
     - setup within 3.7 ps (SS) and 1.4 ps (FF), the others within 0.8 ps
   * - each ``.sdc``
     - its source constraints, port by port, in the same session
     - 0.1 ps
     - equal
   * - each ``.sdc``
     - sign-off's worst slack of that mode and corner
     - 2% of the ``clk`` period for setup, 10 ps for hold
     - see below

The setup arcs that differ most are those of the AHB inputs, where the
model is the more pessimistic. The worst slacks, in ps, are:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
   * - func
     - SS
     - 31.0
     - 36.5
     - 18.4
     - 21.5
   * - func
     - FF
     - 306.3
     - 306.8
     - 10.2
     - 10.0
   * - shift
     - SS
     - 6,085.7
     - 6,099.1
     - 18.4
     - 21.5
   * - shift
     - FF
     - 6,463.6
     - 6,466.0
     - 10.2
     - 10.0

With sign-off's own parasitics in place of ours, the same sessions come
within 2.6 ps of sign-off's functional figures. ``make views-check-fails``
repeats the check on altered copies and must see each fail: a LEF without
one pin, a slow model with one setup arc 20 ps too large, a resolved file
with one ingress budget 100 ps too large, one with that budget against the
clock port instead of the register, and sign-off figures with one missing
and one that is no number. Until a whole sign-off run passes, the views are
not signed off, and the README says which items are still open.
