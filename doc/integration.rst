Integration notes
=================

Polokwane-MCR is placed once in each router tile, eight times per die. This
page is for the engineer who places those copies: what the block occupies,
what the tile and the chip must provide, and what they can rely on. The port
behaviour itself is in the interface specification. Figures below the
sections on releases 2.0, 1.2 and 1.1 are from layout run 16 unless a row says
otherwise, and the release run of release 1.0 (commit 21c1849) repeated
every one of them on the same layout. Releases 1.1 and 1.2 change them only
as their sections list, and the 1.2 GHz grade (release 2.0) as its section
lists.

Release 2.0, the 1.2 GHz grade
------------------------------

Release 2.0 is a second product beside release 1.2, not a change to it. It runs release 1.2's function with the
core clock at 833 ps (1.2 GHz) at the slow corner, in the same outline and with the same pins. Its RTL is a
retimed copy (``grade/rtl``), and its layout is a new implementation. The figures below are from sign-off run 33
(commit def0128) and its view check, against release 1.2's run 25.

What the tile must change to take the grade in place of release 1.2:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 2.0
   * - Core clock period at the slow corner
     - 941 ps
     - 833 ps (``hclk`` stays at 2.5 ns)
   * - Outline, pins, pin order, ports
     - as below
     - unchanged: the floorplan takes release 1.2's abstract as its pin template, and the grade's LEF is
       identical to release 1.2's (``make views-diff-1200``)
   * - ``clk`` insertion, mean / latest, slow
     - 267.5 / 293.0 ps
     - 280.8 / 305.6 ps
   * - ``clk`` insertion, mean / latest, fast
     - 178.0 / 195.7 ps
     - 184.4 / 203.3 ps
   * - ``hclk`` insertion, mean / latest, slow
     - 129.5 / 139.2 ps (latest from run 16)
     - 153.3 / 164.6 ps
   * - ``hclk`` insertion, mean / latest, fast
     - 75.7 / 81.1 ps (latest from run 16)
     - 94.2 / 100.7 ps
   * - ``clk`` skew, slow / fast
     - 34.7 / 37.1 ps
     - 37.5 / 35.0 ps
   * - Link and AHB budgets at the block
     - as in Link budgets and margins
     - the same figures in ps, now within an 833 ps cycle; met in sign-off in both modes
   * - Setup slack, functional mode, SS / TT / FF
     - +36.4 / +262.4 / +305.7 ps
     - +44.5 / +146.8 / +191.4 ps
   * - Hold slack, both modes, FF (10 ps kept for the tile)
     - +10.4 ps
     - +11.9 ps
   * - Power on the busy window (TT), SRAM macros of it
     - 141.9 mW at 941 ps, 115.0 mW
     - 152.8 mW at 833 ps, 122.2 mW
   * - Standard-cell idle power against busy (TT)
     - 4.10%
     - 4.32%
   * - Static IR drop, VDD / VSS, with the bump plan below
     - 1.48% / 2.04%
     - 1.87% / 2.27%

Mean is the average arrival at the registers that sign-off uses for the port budgets, and latest the latest
register or SRAM clock pin from our own figures script, both on the routed netlist with extracted parasitics. The
tile balances its trees to these figures. ``hclk`` arrives about 20 ps later than in release 1.2, and ``clk`` about
13 ps (slow corner).

The Liberty models of the grade differ from release 1.2's by a median of 6.8 ps (slow) and 3.4 ps (fast) over
10,540 tables, each compared at 20 ps and 5.76 fF (``make views-diff-1200``). At the ports, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Arc
     - Release 1.2
     - Release 2.0
   * - ``in_data`` setup against ``clk``, worst
     - -74.0 ps
     - -58.6 ps
   * - ``in_valid`` setup against ``clk``
     - -35.2 ps
     - -66.8 ps
   * - ``eg<b>_credit`` setup against ``clk``, worst
     - -16.5 ps
     - -22.4 ps
   * - ``eg<b>_data`` clock to output, latest
     - 449.1 ps
     - 450.5 ps
   * - ``in_credit`` clock to output, latest
     - 437.6 ps
     - 436.9 ps
   * - ``ahb_hrdata`` clock to output, latest
     - 360.0 ps
     - 385.0 ps
   * - ``ahb_hwdata`` setup against ``hclk``, worst
     - -2.4 ps
     - +7.1 ps

The largest changes are on the arcs of ``hresetn`` against ``clk`` and of ``rst_n`` against ``hclk`` (up to
248 ps). Both are asynchronous into the other clock's synchronizer, and the block's own constraints bound them
with ``set_max_delay`` and no hold check. Release 1.2's shift mode had padded ``hresetn``'s path into the core's
synchronizer for hold, and the grade's takes that check off (its crossing exception). The tile should keep these
two inputs asynchronous to the other clock, as the block's constraints do, and not time them by these arcs.

The grade's views come from ``make views-1200`` into ``build/g1200/flow/views``, with the same names as release
1.2's: ``mcr.gds``, ``mcr.lef``, ``mcr_slow.lib`` and ``mcr_fast.lib`` (each written in a session of its own
corner), ``mcr.v``, ``mcr_slow.spef`` and ``mcr_fast.spef``, and the resolved constraints
``mcr_func_slow.sdc`` to ``mcr_shift_fast.sdc``. The committed LEF and Liberty models stand in ``grade/views/``.
The source constraints are ``constraints/func_1200.sdc`` and ``constraints/shift_1200.sdc``. The grade's shift mode
differs from release 1.2's by one exception: the functional crossings between ``clk`` and ``hclk`` have no hold
check there, since no shift cycle captures them.

Release 1.2
-----------

Release 1.2 changes no logic. It brings the scan_en tree back within 24 SE
pins a net, with 250 new buffers in the tree, as an ECO on release 1.1's
routed database. For the tile this means the following, from sign-off run
25, the frozen check against release 1.1's routed DEF and the view check of
the new views.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Outline, pins, pin order, ports
     - as below
     - unchanged: the frozen check holds them to release 1.1 (0 changes
       each), and the abstract LEF is byte for byte release 1.1's
   * - Liberty models, change of each arc against release 1.1 at 20 ps
       and 5.76 fF (``make views-diff-1.2``)
     -
     - median 0.01 ps at both corners over 10,540 tables; largest 2.41 ps
       (slow) and 1.10 ps (fast), on the clock-to-output of
       ``eg1_data[107]``, whose wires lie beside rerouted nets
   * - ``scan_en`` in the Liberty models
     - an input pin of 21.63 fF (slow), no timing arc
     - the same, 21.63 fF (slow) and 21.78 fF (fast); both modes hold
       ``scan_en`` constant, so the models hold no arc for it and its
       shift-mode timing does not show in them
   * - scan_en tree
     - 143 nets over 24 SE pins, up to 97
     - at most 24 SE pins a net, 518 buffers and inverters
   * - scan_en switching in the shift mode, 3 ns tester budget
       (``make scan-enable-timing``)
     - setup +5,549.9 ps, hold +220.9 ps (slow), +127.5 ps (fast)
     - setup +5,756.3 ps, hold +211.0 ps (slow), +121.4 ps (fast)
   * - Setup slack, functional mode, slow corner
     - +36.5 ps
     - +36.4 ps
   * - Hold slack, fast corner (10 ps kept for the tile)
     - +10.4 ps
     - +10.4 ps
   * - Mean clock arrival at the registers, clk and hclk, slow / fast
     - 267.4 / 178.0 ps, 129.5 / 75.7 ps
     - 267.5 / 178.0 ps, 129.5 / 75.7 ps
   * - Power on the busy window (TT), idle against busy
     - 141.9 mW, 4.10%
     - 141.9 mW, 4.10%
   * - Static IR drop, VDD / VSS
     - 1.48% / 2.04%
     - 1.48% / 2.04%

The hand-off views of release 1.2 come from ``make views`` into
``build/eco2/flow/views``, and the committed LEF and Liberty models stand in
``eco2/views/``. A tile placed with release 1.1's LEF needs no change; its
timing should take the new Liberty models and parasitics, although they
moved by 2.4 ps at most.

Release 1.1
-----------

Release 1.1 (commit f2897b5) changes the bank arbiter so that every read
that loses its bank is granted within a bound, and it was made as an ECO on
release 1.0's routed database. For the tile this means the following, from
sign-off run 23, the frozen check against release 1.0's routed DEF and the
view check of the new views.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Outline, pins, pin order, ports
     - as below
     - unchanged: the frozen check holds them to release 1.0, and the
       abstract LEF is byte for byte release 1.0's
   * - Read service under contention (interface specification)
     - no bound with three or more readers of a bank
     - a read that lost is granted within 28 + 2w cycles; at most 28 idle
       cycles inside a packet on a link when nothing arrives
   * - Liberty models, change of each arc against release 1.0 at 20 ps
       and 5.76 fF (``make views-diff``)
     -
     - median 1.46 ps (slow) and 1.17 ps (fast) over 10,540 tables; largest
       51.9 ps (slow) and 25.8 ps (fast) on the setup constraint of
       ``scan_in[14]``, then 39.3 ps on the clock-to-output of
       ``eg2_data[31]`` (slow). The view check holds each model against the
       block's own timing, as for release 1.0
   * - Setup slack, functional mode, slow corner
     - +36.5 ps
     - +36.5 ps
   * - Hold slack, fast corner (10 ps kept for the tile)
     - +10.0 ps
     - +10.4 ps; 10 released scan links carry a hold pad of the ECO
   * - Mean clock arrival at the registers, clk, slow / fast
     - 265.6 / 176.6 ps
     - 267.4 / 178.0 ps
   * - Mean clock arrival at the registers, hclk, slow / fast
     - 129.6 / 75.7 ps
     - 129.5 / 75.7 ps
   * - clk insertion delay and skew, slow / fast (own check)
     - 292.9 / 194.7 ps, 37.9 / 36.1 ps
     - 293.1 / 195.8 ps, 34.7 / 37.2 ps
   * - Power on the busy window (TT), SRAM macros of it
     - 141.0 mW, 115.0 mW
     - 141.9 mW, 115.0 mW (estimate)
   * - Standard-cell idle power against busy (TT)
     - 4.10%
     - 4.10%
   * - Static IR drop, VDD / VSS
     - 1.48% / 2.04%
     - 1.48% / 2.04%
   * - Scan chains
     - 15 on clk of 561 to 562 flops, 1 on hclk of 54
     - 15 on clk of 571 to 572 flops, 1 on hclk of 54; the 160 new
       registers joined the clk chains

The hand-off views of release 1.1 come from ``make views`` into
``build/eco/flow/views``, with the same names as those of release 1.0, and
the committed LEF and Liberty models stand in ``eco/views/``. A tile timed
with release 1.0's models needs the new ones, which hold the new arbiter's
timing and the new wiring, and the resolved constraint files follow the new
clock arrivals.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die (the block's outline)
     - 270.972 x 180.630 um, 48,946 um2, aspect 1.500
   * - Core
     - 266.652 x 176.310 um, 2.16 um inside the outline on every side
   * - Starting utilization
     - 48.1% of the core
   * - Macros
     - 10 banks (``fakeram_256x128``) in one row across the middle, 8
       descriptor queues (``fakeregfile_32x46``) at the east ends of the
       branch segments

Every signal pin sits on the outline. Positions are from the die's
lower-left corner, in um, as the routed DEF gives them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position along the edge
   * - West
     - ``in_*`` (ingress link, ``in_credit`` included)
     - M4
     - y 89.7 to 132.3
   * - West
     - ``scan_in[15:0]``, ``scan_out[15:0]``, one pair for each chain band
     - M4
     - y 2.2 to 167.7
   * - West
     - ``scan_mode``, ``scan_en``
     - M4
     - y 169.6 and 178.3
   * - North
     - ``ahb_*``, ``hclk``, ``hresetn``, ``rst_n``, ``clk``
     - M5
     - x 2.2 to 67.7 (``hclk`` 23.5, ``clk`` 40.5)
   * - North
     - ``eg0_*`` to ``eg3_*`` (branches 0 to 3), west to east
     - M5
     - x 72.4 to 110, 119 to 160, 168 to 210, 218 to 233
   * - South
     - ``eg4_*`` to ``eg7_*`` (branches 4 to 7), west to east
     - M5
     - x 92 to 110, 118 to 160, 168 to 210, 218 to 233
   * - Top
     - ``VDD``, ``VSS``
     - M9
     - straps 1.7 um wide every 5.4 um across the die

Layers
------

Signals use M1 to M7 only. M8 and M9 carry the block's power mesh, and the
supply pins are its M9 straps, so the tile's own grid lands on M9 over the
block and no tile signal should cross it. The abstract LEF blocks every
layer that the block uses over the whole outline.

Power grid and IR drop
----------------------

The tile's grid must connect to the block's M9 pins. The block's IR-drop
figure assumes that the tile's bumps land on those pins as in the table
below. Each pad is 16 um square and feeds every M9 pin of its net that lies
wholly under it, which is two or three pins at their pitch of 5.4 um. A bump
plan that is sparser over the block, or that leaves out the east column of
VDD bumps, needs a new drop figure.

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

The specification allows 3% of the 0.7 V supply. The block's own drop,
from the pads to the cells at the workload's full load, is 1.48% (10.3 mV) on VDD and
2.04% (14.3 mV) on VSS, so the bumps, the package and the tile's grid above the pads
may add at most 1.52% and 0.96%. The figure rests on the SRAMs' abstract
power views and is an estimate.

Clocks
------

``clk`` (941 ps) and ``hclk`` (2.5 ns) may come from unrelated sources. The
block's own clock distribution starts at its clock pins, so the tile
balances its tree to the block's insertion delay below. Mean is the average
arrival at the registers that sign-off uses for the port budgets, latest is
the latest register or SRAM clock pin, from our own figures script without
derates. Both are on the routed netlist with its extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival (ps)
     - Latest (ps)
     - Skew (ps)
   * - ``clk``
     - slow (SS)
     - 265.6
     - 292.9
     - 37.9
   * - ``clk``
     - fast (FF)
     - 176.6
     - 194.7
     - 36.1
   * - ``hclk``
     - slow (SS)
     - 129.6
     - 139.2
     -
   * - ``hclk``
     - fast (FF)
     - 75.7
     - 81.1
     -

The specification limits the core clock's insertion delay to 350 ps and its
skew to 80 ps.

Resets
------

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
* ``rst_n`` must reach the block within one core period of the tile's
  reset tree, because the assertion runs on to every core register in that
  period. Its release is resynchronized inside the block.

Link budgets and margins
------------------------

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
   * - ``scan_in``, ``scan_out`` in the functional mode
     - the ingress and egress budgets, against chain 1's ``hclk`` or the
       other chains' ``clk``

Budgets count from the mean clock arrival at the block's registers, with a
``BUFx2_ASAP7_75t_R`` driver and 10 fF of load on each port. The ports have
a buffer each, so the tile sees one cell load on every input.

Sign-off of layout run 16 gives these worst slacks, with 5% on-chip
variation, the SRAMs' cells at 10% both ways, and the clock uncertainties of
the constraints (28 ps setup, 8 ps hold):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +36.5
     - +21.5
   * - func
     - TT
     - +264.0
     - +16.4
   * - func
     - FF
     - +306.8
     - +10.0
   * - shift
     - SS
     - +6,099.1
     - +21.5
   * - shift
     - TT
     - +6,338.4
     - +16.4
   * - shift
     - FF
     - +6,466.0
     - +10.0

The block keeps at least 10 ps of hold at the fast corner, because hold read
from the tile, with the eight copies in flat timing, is typically a few ps
worse than at the block alone.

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
10 ns. ``scan_mode`` also bypasses the core reset synchronizer and holds
every clock gate open, so ``rst_n`` acts directly in test and every flop
shifts. The scan flops have an inverted output only, so a chain may invert
the pattern, and the tester must take each chain's polarity from a flush.
``scan_mode`` and ``scan_en`` must be 0 in the functional mode.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length (flops)
   * - 0
     - ``clk``
     - 561
   * - 1
     - ``hclk``
     - 54
   * - 2, 5, 8, 15
     - ``clk``
     - 562
   * - 3, 4, 6, 7, 9 to 14
     - ``clk``
     - 561

The tester must pulse each clock for its own chains. The constraints time the
ends of each chain against its own clock. The two stages of the core reset
synchronizer are the only flops outside the chains. ``make scan-shift``
flushes every chain of the routed netlist.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Corner, window and source
   * - Total power at full load
     - 141.0 mW
     - TT, busy window of the ``workload`` run, sign-off of run 16
   * - of which SRAM macros
     - 115.0 mW
     - the same, from the SRAMs' abstract views (an estimate)
   * - Standard cells at full load
     - 26.422 mW
     - TT, busy window, own idle-power script on run 16
   * - Standard cells idle (clocks running, no traffic)
     - 1.083 mW, 4.10% of full load
     - TT, idle window of the same run; the limit is 15%

Estimates
---------

The SRAMs (``fakeram_256x128``, ``fakeregfile_32x46``) have abstract views
with one typical timing table each. Their paths are timed at every corner
from that table with 10% more and less delay, so the slacks of paths into
and out of the SRAMs, the macro power, and the IR drop that follows from it
are estimates. The timing models of the block inherit the same estimate.
Layout rule checks see the SRAMs only as their abstract cells.

Hand-off views
--------------

``make views`` writes the hand-off views of the routed layout into
``build/flow/views`` and then checks them against the block. The figures
below come from run 16.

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
     - Run 16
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
