Integration notes
=================

Polokwane-MCR is placed once in each router tile, eight times per die. This
page is for the engineer who places those copies: what the block occupies,
what the tile and the chip must provide, and what they can rely on. The port
behaviour itself is in the interface specification. Figures below the
sections on releases 3.0, 2.0, 1.2 and 1.1 are from layout run 16 unless a
row says otherwise, and the release run of release 1.0 (commit 21c1849)
repeated every one of them on the same layout. Releases 1.1 and 1.2 change
them only as their sections list, the 1.2 GHz grade (release 2.0) as its
section lists, and the 48 KB derivative (release 3.0) as its section lists
from its run 37. Releases 1.3, 2.1 and 3.1 change each of the last three as
the next section lists.

Releases 1.3, 2.1 and 3.1, the port mends
-----------------------------------------

Each product was laid out again after two mends at the ports (release notes, Releases 1.3, 2.1 and 3.1). Release
1.3 takes the place of release 1.2, release 2.1 that of the grade and release 3.1 that of the derivative, with the
same outline, pins, ports, registers, clocks and constraints. An upstream that keeps to the credit protocol sees
no change at the ports: only a head sent without a credit, at the edge after the one that took its VC's last
credit, is now dropped as ``NO_CREDIT``, as the interface specification (Admission) has it. The figures are from the
sign-off and own checks of runs 42, 43 and 44 (`Runs 42 to 45 <../runs/run42.rst>`__), each against the release it
replaces. Run 47 signed release 3.1 off on run 44's layout with the same figures (`Run 47 <../runs/run47.rst>`__).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 (1.2)
     - Release 2.1 (2.0)
     - Release 3.1 (3.0)
   * - Outline, pins and LEF
     - the LEF is identical to release 1.2's (``make views-diff-1.3``)
     - the LEF is identical to release 1.2's (``make views-diff-1200``)
     - the LEF is identical to release 3.0's
   * - ``clk`` insertion, mean / latest, slow
     - 260.8 / 289.6 ps (267.5 / 293.0)
     - 264.3 / 298.4 ps (280.8 / 305.6)
     - 288.2 / 317.1 ps (284.4 / 314.7)
   * - ``clk`` insertion, mean / latest, fast
     - 173.9 / 192.0 ps (178.0 / 195.7)
     - 175.8 / 192.2 ps (184.4 / 203.3)
     - 189.8 / 217.3 ps (188.1 / 216.0)
   * - ``clk`` skew, slow / fast
     - 44.3 / 35.0 ps (34.7 / 37.1)
     - 45.3 / 25.3 ps (37.5 / 35.0)
     - 44.0 / 44.8 ps (46.7 / 50.1)
   * - ``hclk`` insertion, mean, slow / fast
     - 123.5 / 71.9 ps (129.5 / 75.7)
     - 128.9 / 75.4 ps (153.3 / 94.2)
     - 127.9 / 74.5 ps (126.7 / 73.7)
   * - Setup slack, SS / hold slack, FF (10 ps kept for the tile)
     - +38.5 / +12.7 ps (+36.4 / +10.4)
     - +30.5 / +12.0 ps (+44.5 / +11.9)
     - +48.3 / +13.2 ps (+52.0 / +13.4)
   * - Liberty models, median change of 10,540 tables, slow / fast
     - 1.14 / 1.04 ps against release 1.2's
     - 5.91 / 3.49 ps against release 2.0's
     - 1.02 / 0.55 ps against release 3.0's
   * - Power on the busy window (TT) / IR drop VDD, VSS
     - 140.6 mW / 1.45%, 2.05%
     - 152.2 mW / 1.69%, 2.27%
     - 153.3 mW / 1.63%, 1.79%
   * - Committed views
     - ``r13/views/``
     - ``grade/views/``
     - ``d48k/views/``

Mean is the average arrival at the registers that sign-off uses for the port budgets, and latest and skew come from
our own figures script, as in the sections below. The tile balances its trees to these figures. The
Liberty models were compared with ``scripts/liberty_diff.py`` at 20 ps and 5.76 fF, as for the earlier releases.
Release 1.3's views come from ``make views-1.3`` into ``build/r13/flow/views``, with the names and sessions of
release 1.2's views, and the sign-off compares the built LEF and Liberty models with those committed in
``r13/views/``.


Release 3.0, the 48 KB derivative
---------------------------------

Release 3.0 is the 48 KB derivative ``mcr-48k``, a third product beside release 1.2 and the grade, not a change to
either. It runs release 1.2's function and ports with 12 banks, 384 cells of eight flits in place of 320, at
release 1.2's 941 ps (1.0625 GHz) and with release 1.2's functional constraints, in an outline of its own. Its RTL
is release 1.2's with the bank count set to 12 (``d48k/rtl.patch``, frozen as of commit 599a34f), and its layout is
a new implementation. Release 3.0 is commit 9f7af40, and its release run 38 signed it off again from a fresh
clone on the same final DEF (``runs/release-3.0.rst``). The figures below are from run 37 (commit 0d7d1c4;
``runs/run36.rst``), which ``make signoff-48k SIGNOFF_FLAGS=--record`` signed off (``SIGNOFF PASS mcr-48k``), with
every own check, and from the view check of its views; release 1.2's are from its run 25 unless a row says otherwise. Against run 35 (commit
c021e77; ``runs/run35.rst``), the derivative's first full pass, whose figures this section gave before, run 37 keeps
the outline, the pins and the LEF, and changes the clock arrivals, the slacks, the timing models and the power as
the tables below give.

What the tile must change to take the derivative in place of release 1.2:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Derivative (run 37)
   * - Die (the block's outline)
     - 270.972 x 180.630 um, 48,946 um2, aspect 1.500
     - 292.032 x 194.670 um, 56,850 um2, aspect 1.500 (21.060 um wider, 14.040 um taller)
   * - Core
     - 266.652 x 176.310 um, 2.16 um inside the outline
     - 287.712 x 190.350 um, 2.16 um inside the outline; 47.95% starting utilization
   * - Macros
     - 10 banks in one row, 8 descriptor queues
     - 12 banks in six mirrored pairs in one row from x 48.9 to 289.9 um, 8 descriptor queues (4 north of the
       row, 4 south)
   * - Ports, pin names, layers and edges
     - as in Outline and pins below
     - the same 1,456 signal ports and supplies: every group on the same edge and layer, at new positions and in
       another order within each group (below); the tile takes the derivative's LEF
   * - Core clock period, budgets and constraints
     - 941 ps, ``constraints/func.sdc`` and ``constraints/shift.sdc``
     - the same period, budgets and functional constraints; the shift mode adds the grade's crossing exception
       (``constraints/shift_48k.sdc``, below)
   * - Setup slack, functional mode, SS / TT / FF
     - +36.4 / +262.4 / +305.7 ps
     - +52.0 / +223.6 / +279.8 ps
   * - Hold slack, both modes, FF (10 ps kept for the tile)
     - +10.4 ps
     - +13.4 ps
   * - Registers that software sees
     - ``FREE_CELLS`` 320 after reset
     - ``FREE_CELLS`` 384 after reset; every other register as in release 1.2 (below)
   * - Scan chains
     - 16: 15 on ``clk`` of 571 to 572 flops, 1 on ``hclk`` of 54
     - 16: 15 on ``clk`` of 605 to 606 flops, 1 on ``hclk`` of 54 (9,133 scan flops)

Outline and pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's floorplan places its pins by release 1.2's rules (west: ingress level with the bank row, the scan
chains' ends band by band and ``scan_en`` and ``scan_mode`` at the north end; north: AHB-Lite, both clocks and both
resets at the west end, then branches 0 to 3 each in its segment; south: branches 4 to 7), but on its own outline
and bank row, and without release 1.2's abstract as a template. So every group keeps its edge and layer and moves
along the edge, and within each group the pins come in another order than in release 1.2. The tables give each
group's span (first to last pin centre) or a single pin's offset along its edge, in um from the die's lower-left
corner, in each product. ``make pins-48k`` writes them from the two routed DEFs (``scripts/pin_table.py``):
release 1.2's from its routed DEF as ``make signoff`` at commit 248822f rebuilt and signed it off
(``build/eco2/flow/final.def``, sha256 ab9b5119...; its pins equal those of release 1.2's committed LEF and of
Outline and pins below, which the frozen checks of releases 1.1 and 1.2 hold to release 1.0), the derivative's from
run 37's final DEF (sha256 10dd8cd9...; run 35's gave the same tables). Exact pin shapes are in the derivative's
LEF, which the view check holds to that DEF. The east edge has no signal pin in either product.

West edge, y:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Layer
     - Release 1.2
     - Derivative
     - Change of first / last
     - Order within the group
   * - ``in_*``
     - 148
     - M4
     - 89.7 to 132.3
     - 96.9 to 139.3
     - +7.2 / +7.0
     - differs at 79 of 148 places
   * - ``scan_in, scan_out``
     - 32
     - M4
     - 2.2 to 167.7
     - 2.2 to 180.8
     - +0.0 / +13.2
     - differs at 2 of 32 places
   * - ``scan_mode``
     - 1
     - M4
     - 169.6
     - 181.9
     - +12.3
     - -
   * - ``scan_en``
     - 1
     - M4
     - 178.3
     - 180.7
     - +2.4
     - -

North edge, x:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Layer
     - Release 1.2
     - Derivative
     - Change of first / last
     - Order within the group
   * - ``ahb_*``
     - 86
     - M5
     - 2.2 to 67.7
     - 2.2 to 48.8
     - +0.0 / -18.9
     - differs at 70 of 86 places
   * - ``hclk``
     - 1
     - M5
     - 23.5
     - 43.4
     - +19.9
     - -
   * - ``hresetn``
     - 1
     - M5
     - 24.0
     - 43.5
     - +19.5
     - -
   * - ``rst_n``
     - 1
     - M5
     - 27.4
     - 43.5
     - +16.1
     - -
   * - ``clk``
     - 1
     - M5
     - 40.5
     - 43.0
     - +2.5
     - -
   * - ``eg0_*``
     - 148
     - M5
     - 72.4 to 109.9
     - 86.7 to 100.9
     - +14.3 / -9.0
     - differs at 121 of 148 places
   * - ``eg1_*``
     - 148
     - M5
     - 119.1 to 160.1
     - 115.8 to 161.1
     - -3.3 / +1.1
     - differs at 147 of 148 places
   * - ``eg2_*``
     - 148
     - M5
     - 168.4 to 210.0
     - 169.4 to 197.9
     - +1.0 / -12.1
     - differs at 146 of 148 places
   * - ``eg3_*``
     - 148
     - M5
     - 218.7 to 232.8
     - 229.7 to 243.8
     - +11.0 / +11.0
     - differs at 99 of 148 places

South edge, x:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Layer
     - Release 1.2
     - Derivative
     - Change of first / last
     - Order within the group
   * - ``eg4_*``
     - 148
     - M5
     - 92.0 to 109.9
     - 86.7 to 100.9
     - -5.3 / -9.0
     - differs at 84 of 148 places
   * - ``eg5_*``
     - 148
     - M5
     - 118.2 to 160.1
     - 109.2 to 161.1
     - -9.0 / +1.1
     - differs at 146 of 148 places
   * - ``eg6_*``
     - 148
     - M5
     - 168.4 to 210.3
     - 169.4 to 193.5
     - +1.0 / -16.8
     - differs at 137 of 148 places
   * - ``eg7_*``
     - 148
     - M5
     - 218.7 to 232.8
     - 229.7 to 243.8
     - +11.0 / +11.0
     - differs at 99 of 148 places

Clocks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

Mean is the average arrival at the registers that sign-off uses for the port budgets (sign-off of run 37,
``build/signoff/mcr_48k/report.json``), latest the latest register or SRAM clock pin and skew the latest less the
earliest, from our own figures script (own checks of run 37, ``build/d48k/flow/reports/clock_figures_slow.txt`` and
``_fast.txt``), all on the routed netlist with extracted parasitics. The tile balances its trees to these figures.

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - Release 1.2, mean / latest
     - Derivative, mean / latest (run 37)
     - Release 1.2, skew
     - Derivative, skew (run 37)
   * - ``clk``, slow (SS)
     - 267.5 / 293.0 ps
     - 284.4 / 314.7 ps
     - 34.7 ps
     - 46.7 ps
   * - ``clk``, fast (FF)
     - 178.0 / 195.7 ps
     - 188.1 / 216.0 ps
     - 37.1 ps
     - 50.1 ps
   * - ``hclk``, slow (SS)
     - 129.5 / 139.2 ps (latest from run 16)
     - 126.7 / 138.7 ps
     - 8.7 ps (``make signoff`` at 248822f)
     - 21.6 ps
   * - ``hclk``, fast (FF)
     - 75.7 / 81.1 ps (latest from run 16)
     - 73.7 / 80.0 ps
     - 6.3 ps (``make signoff`` at 248822f)
     - 12.7 ps

``clk`` arrives about 17 ps later at the mean and 22 ps later at the latest pin than in release 1.2 (slow corner),
and 10 and 20 ps later at the fast corner; its latest slow-corner arrival of 314.7 ps is 35.3 ps under the
specification's 350 ps, at a reclaimer register in the south of the west band, and its latest fast-corner arrival is
at branch 5's descriptor queue. Its skew is 12 ps (slow) and 13 ps (fast) wider than release 1.2's, within the
specification's 80 ps; at the fast corner the earliest pins are event counters of the configuration registers near
the clock pin (165.9 ps). ``hclk`` arrives about as in release 1.2, with a wider spread over its 54 registers.

Timing models of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty models of the derivative (run 37's layout, ``d48k/views/``) differ from release 1.2's
(``eco2/views/``) by a median of 8.41 ps (slow) and 2.95 ps (fast) over the same 10,540 tables, each compared at
20 ps and 5.76 fF, and have the same tables (``make views-diff-48k``). At the ports, each row gives the largest
value over its pins, both edges and both senses at the same point, that is the worst setup arc or the latest
output (``make port-arcs-48k``, ``scripts/port_arcs.py``, on the committed models of both products):

.. list-table::
   :header-rows: 1

   * - Arc
     - Release 1.2, SS
     - Derivative, SS
     - Release 1.2, FF
     - Derivative, FF
   * - ``in_data`` setup against ``clk``, worst
     - -74.0 ps
     - -84.1 ps
     - -72.6 ps
     - -74.8 ps
   * - ``in_valid`` setup against ``clk``
     - -35.2 ps
     - -93.2 ps
     - -49.1 ps
     - -77.4 ps
   * - ``eg<b>_credit`` setup against ``clk``, worst
     - -16.5 ps
     - +30.2 ps (``eg5_credit[0]``)
     - -48.3 ps
     - -30.6 ps (``eg5_credit[0]``)
   * - ``eg<b>_data`` clock to output, latest
     - 449.1 ps
     - 453.6 ps
     - 275.4 ps
     - 287.5 ps
   * - ``in_credit`` clock to output, latest
     - 437.6 ps
     - 436.6 ps
     - 263.3 ps
     - 260.5 ps
   * - ``ahb_hrdata`` clock to output, latest
     - 360.0 ps
     - 359.9 ps
     - 198.5 ps
     - 198.8 ps
   * - ``ahb_hwdata`` setup against ``hclk``, worst
     - -2.4 ps
     - +25.3 ps
     - -8.6 ps
     - +5.6 ps

Among the link ports, branch 5's credit inputs move most: their worst setup arc at the slow corner goes from -92.4
to +30.2 ps, so the tile's credit return on branch 5 has up to 123 ps less room than with release 1.2. Those of
branches 1, 2, 3 and 6 go from -23.2, -35.0, -35.9 and -20.3 ps to +24.8, +11.1, -3.1 and +24.3 ps, 33 to 48 ps
less, and those of branches 0, 4 and 7 move by 11.4 ps at most; all stay within the same 470 ps budget, which
sign-off meets. ``in_valid``'s setup arc falls from -35.2 to -93.2 ps, 58 ps more room for the tile. The latest
link outputs leave 4.5 ps later (``eg<b>_data``) and 1.0 ps earlier (``in_credit``) than in release 1.2 at the slow
corner, although branch 5's latest output leaves 38 ps later than release 1.2's branch 5 (453.6 against 415.3 ps);
``ahb_hrdata`` leaves as before. The largest changes of all are on the arcs of ``hresetn`` against ``clk`` (setup
90.3 to -140.2 ps, hold 14.2 to 222.5 ps, slow): as in the grade, release 1.2's shift mode had padded
``hresetn``'s path into the core's synchronizer for hold, and the derivative's crossing exception takes that check
off. The tile should keep ``hresetn`` and ``rst_n`` asynchronous to the other clock, as the block's constraints do,
and not time them by these arcs.

Power and IR drop of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 25)
     - Derivative (run 37)
   * - Power on the busy window (TT), sign-off
     - 141.9 mW
     - 152.4 mW
   * - of which SRAM macros (an estimate from their abstract views)
     - 115.0 mW
     - 125.4 mW (12 banks and 8 queues)
   * - Standard cells busy and idle (TT, own check), idle against busy
     - 27.317 and 1.120 mW, 4.10%
     - 27.485 and 1.116 mW, 4.06%
   * - Static IR drop at full load, VDD / VSS, with the bump plan below
     - 1.48% / 2.04%
     - 1.63% (11.4 mV) / 1.79% (12.5 mV)
   * - Left to the bumps, the package and the tile's grid, VDD / VSS
     - 1.52% / 0.96%
     - 1.37% / 1.21%

The drop assumes the tile's bump lattice of Power grid and IR drop below, with the derivative's lower-left corner
where release 1.2's lies in it: the same first bump centres (VDD 5.16, 18.0 um; VSS 29.36, 39.6 um), pitch 43.2 um
and 16 um pads, which over the larger die are 35 VDD bumps (7 columns, 5 rows) and 28 VSS bumps (7 columns, 4 rows)
in place of 28 and 24, feeding 720 and 620 points on the derivative's own M9 pins (``signoff/mcr_48k.feeds.toml``,
``make feeds-check-48k``). The fifth row of VDD bumps (y 190.8 um) and the seventh column of VSS bumps (x 288.56 um),
which release 1.2's outline does not reach, have their centres within 4 um of the north and east edges; a plan that
leaves them out needs a new drop figure.

Registers of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's register map is release 1.2's, with the same offsets, access, fields and widths, and ``ID`` reads
0x4D43_5201 in both, so no register tells software the bank count. Only ``FREE_CELLS`` reads differently (read in
the derivative's RTL, ``build/d48k/src/rtl``, against release 1.2's; the locked bench reads 384 after reset in run
35, on the RTL that run 37 laid out). The interface specification (``doc/interface.rst``), section The 48 KB
derivative, gives every port- and register-visible difference in full.

.. list-table::
   :header-rows: 1

   * - ``FREE_CELLS`` (0x108, bits 9:0)
     - Release 1.2
     - Derivative
   * - Reset value
     - 320 (0x0000_0140)
     - 384 (0x0000_0180)
   * - Range
     - 0 to 320
     - 0 to 384
   * - After a core reset with the reset caps (16 credits out)
     - 304
     - 368
   * - With every cap at 15 (60 credits out)
     - 260
     - 324

Software that derives the pool size from ``FREE_CELLS`` after reset, or compares it with 320, must allow 384. The
reserve rule refuses no credit in the derivative, where the descriptor bound stops VCs 1 to 3 first (363 cells held,
``FREE_CELLS`` 21, in run 35's ``pool_reserve`` run).

Views and constraints of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's views come from ``make views-48k`` into ``build/d48k/flow/views``, with the same names as release
1.2's: ``mcr.gds``, ``mcr.lef``, ``mcr_slow.lib`` and ``mcr_fast.lib`` (each written in a session of its own
corner), ``mcr.v``, ``mcr_slow.spef`` and ``mcr_fast.spef``, and the resolved constraints ``mcr_func_slow.sdc`` to
``mcr_shift_fast.sdc``. The committed LEF and Liberty models stand in ``d48k/views/`` (``make views-commit-48k``).
They are run 37's, rebuilt from its final DEF; the LEF is the same file as run 35's. The view check against run
37's sign-off report passed: the LEF equals the final DEF (292.032 x 194.67 um, 1,458 pins on M4, M5 and M9), each
model's 5,560 port arcs agree with the block's own timing within 0.2 ps for setup and 0.8 ps for the others, each
resolved file equals its source, and the worst slacks are within tolerance of sign-off's:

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
     - 44.6
     - 52.0
     - 19.3
     - 21.0
   * - func
     - FF
     - 275.6
     - 279.8
     - 12.3
     - 13.4
   * - shift
     - SS
     - 6,102.7
     - 6,123.9
     - 19.3
     - 21.0
   * - shift
     - FF
     - 6,485.6
     - 6,494.2
     - 12.3
     - 13.4

``make views-check-48k-fails``, run on run 35's views with the same check, saw the check fail on each of its
altered copies.

The source constraints are release 1.2's ``constraints/func.sdc`` for the functional mode and
``constraints/shift_48k.sdc`` for the shift mode. The derivative's shift mode is release 1.2's with the grade's
crossing exception: the functional crossings between ``clk`` and ``hclk`` keep their setup check there and have no
hold check, since no shift cycle captures them (every chain holds flops of one clock only). Without it, the shift
mode's hold repair padded these crossings from ``hclk``, whose tree is about 200 ps shorter than ``clk``'s, and the
first routed pass missed their one-period functional bound by 74 ps. The exception names the crossing endpoints by
pin, and ``make shift-crossings-48k`` lists them from the timer on the routed layout and passes only when it names
exactly them and no chain link: in run 37, 420 endpoints from ``hclk`` into ``clk`` and 34 from ``clk`` into
``hclk``, none of the 9,149 chain links. It differs from the grade's list only by the grade's retimed counter
stage (``g_counter*.low_full*``), which the derivative does not have. A tile that times the block flat in its own
shift mode should apply the same exception.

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
