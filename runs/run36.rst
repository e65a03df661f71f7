Runs 36 and 37: clock margins of the 48 KB derivative
=====================================================

Run 35 signed off the derivative with three clock figures close to their limits: clk's insertion delay of 334.4 ps
at the slow corner (limit 350 ps, plan 310 to 320 ps), a 57.6 ps clock edge at the registers at the typical corner
(sign-off's limit 60 ps), and hold buffers on 5.94% of the cell area against release 1.2's 3.88%. We read the tree
and the hold buffers of run 35's routed layout, tried each idea in the derivative's flow (about two and a half
minutes from the floorplan to the final database), and put the fixes into two full runs. Run 37, at commit
0d7d1c4, is the release candidate. The RTL did not change.

Insertion delay
---------------

Every sink of clk lay between 289.2 and 334.4 ps at the slow corner. Tracing each sink's path and taking the
balancing pads out of it showed what set the top:

- The east end of the spine is about 100 um of trunk farther from the clock pin than the west end, so the
  branches' subtrees are the latest without pads. The latest unpadded sink was branch 5's descriptor queue at
  309.9 ps (spine driver 155.1 ps, branch gate 202.6 ps, three levels of its subtree).
- Every other subtree is padded up to it. The 16 latest sinks were reclaimer registers at up to 334.4 ps, each
  behind a pad in front of a wide inferred gate and one or two pads behind it. A pad driving an ``ICGx8DC`` clock
  pin or taking its 37 to 47 ps edge took 27 to 38 ps, where balancing counts 24.
- At the tree the placement estimate had those subtrees level with the branches. Routed, they ended 24 ps later,
  because the estimate prices the trunk's and spine's long wires above the router's upper layers.

The three paths below are run 35's, read on its routed layout at the slow corner. Wire is the Manhattan distance
between the cells of the path, a lower bound on the routed length.

.. list-table::
   :header-rows: 1

   * - Sink
     - Arrival
     - Cells from the pin
     - Wire
     - Where the time goes
   * - Latest register, ``u_reclaimer.cell_row[25].plane_3[11]`` (south of the west band)
     - 334.4 ps
     - 12: pin and fork buffers, the west arm's pad, the west spine driver, the reclaimer's gate, three tree
       levels, a pad, a wide inferred gate and two pads
     - about 270 um
     - 119.4 ps to the west spine, 33.2 ps in the unit's gate, 80.6 ps in its tree, 101.2 ps in the pads and
       the inferred gate below it
   * - Latest SRAM clock pin, branch 5's queue (``rclk``)
     - 309.8 ps
     - 9: pin and fork buffers, two trunk buffers, the east spine driver, the branch's gate, two tree levels and
       the SRAM pin's own buffer
     - about 470 um
     - 155.1 ps to the east spine, 47.5 ps in the branch's gate, 70.4 ps in its tree, 34.8 ps in the SRAM
       buffer
   * - Earliest register, ``branch_slice[2].u_branch.arrival[12]``
     - 289.2 ps
     - 9: pin and fork buffers, two trunk buffers, the east spine driver, the branch's gate, two tree levels and
       an inferred gate
     - about 430 um
     - 155.1 ps to the east spine, 45.2 ps in the branch's gate, whose subtree root sits 75 um north of it in
       the strip, 65.9 ps in its tree, 22.9 ps in the inferred gate

The earliest SRAM clock pin was branch 2's queue at 303.9 ps, on the same trunk as branch 5's.

The balancing step now ends with a trim (``clock_pad_trim``): each sink later than the latest unpadded sink, less
18 ps (``clock_trim_margin``), loses the pad nearest to it, in rounds, unless an earliest sink below would then
fall more than 60 ps under the target. The trim works on clk alone.

Clock edge at the registers
---------------------------

The slowest edges in run 35 were all under inferred gates that drive their registers straight, which the tree
builder's 40 ps slew target does not reach. Sign-off's 60 ps at the typical corner is about 70 ps at the slow
corner here (run 35's worst pin read 67.5 ps slow and 57.6 ps typical), so the tree's 40 ps at the slow corner
leaves 30 ps of room for the routed wires and the corner, and we kept it. Of run 35's gates that drove their
registers straight, those whose registers spread over 40 um gave them 40 to 67.5 ps and the others 39.5 ps at
most. The 145 wider ones, nearly all in the reclaimer, now drive their registers through one ``BUFx12f`` at
their centre (``clock_tree_span``, ``clock_wide_buffer``).

Hold buffers
------------

Each of run 35's 7,426 hold buffers was classed by the endpoints that its chain reaches:

.. list-table::
   :header-rows: 1

   * - Class of endpoint
     - Run 35
     - Run 37
   * - Scan chain links (SI pins)
     - 4,185
     - 1,402
   * - Register data pins
     - 1,429
     - 1,030
   * - Descriptor queue inputs (SRAM)
     - 753
     - 743
   * - Bank inputs (SRAM, mostly write data)
     - 912
     - 657
   * - Output ports, input ports, others
     - 147
     - 162

The chain links were the cause. Of 9,117 links, 4,094 joined registers on one leaf net and none of those took a
buffer. Of the 5,023 links between leaf nets, 3,288 took one or more, even where the two clocks arrived within
5 ps of each other, because the hold check applies on-chip variation to every tree level below the common point.
The chains are now stitched again once the tree is built (``flow/scan_reorder.tcl``, ``scan_leaf_order``): each
chain keeps its registers and ends, and a register, taken in the stitched order, pulls in after it the registers
of its own leaf net within 12 um. Links between leaf nets, counted at the tree, fell from 5,013 to 1,878 and the chains' link wire grew
from 17.2 to 27.3 mm (``reports/scan_reorder.rpt`` of the flow).

The SRAM inputs need 50 ps of hold, and their clock pins hang at the leaf level of their gate's tree, as late as
the registers that launch into them. Attempts H to J below hung them higher in the tree. They cut the hold
buffers to 2.64% but made the insertion delay or the SRAM clock edges worse, so the SRAM clock pins stay where
they were.

Attempts
--------

Each attempt ran the derivative's flow from the floorplan on. The clock figures come from the routed layout with
the flow's extraction at the slow corner, by the same method as the own clock check (setup and hold are the flow's
last timing, which reads a few ps under sign-off).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - clk insertion / skew
     - Hold buffers
     - Setup / hold (FF)
     - Result
   * - Run 35
     - none
     - 334.4 / 45.1 ps
     - 7,426 (5.94%)
     - +33.0 / +12.4 ps
     - baseline
   * - A
     - chains in leaf order, leaves taken as the chain first meets them; trim to the first round's latest sink
     - 332.1 / 44.5 ps
     - 4,280 (3.60%)
     - +24.4 / +12.2 ps
     - the trim took no pad; chain links 40.6 mm
   * - B
     - trim to the latest unpadded sink after balancing; leaves in the order of their mean place
     - 320.6 / 51.9 ps
     - 4,440 (3.81%)
     - +25.5 / +12.3 ps
     - chain links 76.8 mm
   * - C
     - a tree under each direct gate with an edge over 40 ps, judged before the tree
     - 378 ps at the tree (estimate)
     - not read
     - +26.6 / +12.4 ps
     - rejected: before the tree every gate sees the port's unbuffered edge, so 592 of 645 were judged slow
   * - D
     - a tree under each direct gate spread over 40 um
     - 364 ps at the tree (estimate)
     - not read
     - +23.7 / +12.6 ps
     - rejected: the reclaimer's registers became the latest of the block by 40 ps
   * - E
     - one buffer at the centre of those gates' registers; trim 12 ps under the target; leaves pulled in within 12 um
     - 316.9 / 45.3 ps
     - 4,165 (3.47%)
     - +31.9 / +12.6 ps
     - worst edge 42.5 ps at the slow corner; chain links 27.2 mm
   * - F
     - trim 18 ps under the target
     - 313.8 / 48.2 ps
     - 3,893 (3.31%)
     - +28.0 / +12.9 ps
     - the trim took 10 pads off hclk as well
   * - G (run 36)
     - trim on clk alone
     - 312.0 / 46.0 ps
     - 3,983 (3.38%)
     - +24.3 / +13.3 ps
     - signed off, setup 10.8 ps under run 35's
   * - H
     - SRAM clock pins one level up, balanced 30 ps early
     - 322.7 / 75.8 ps
     - 3,152 (2.68%)
     - +43.4 / +12.0 ps
     - rejected: the longer wires on the upper nets made the branches later
   * - I
     - as H, 20 ps early, the target set by the registers alone
     - 322.2 / 65.0 ps
     - 3,142 (2.64%)
     - +27.8 / +13.1 ps
     - rejected for the insertion delay
   * - J
     - as I, the SRAM buffer beside the upper net's driver
     - 315.4 / 81.6 ps
     - 4,506 (3.77%)
     - +25.8 / +11.9 ps
     - rejected: SRAM clock edges of 72 to 74 ps and bank clocks 80 ps early
   * - K (run 37)
     - as G, setup repair to 25 ps at the tree and 15 ps on the global routes
     - 314.7 / 46.7 ps
     - 3,994 (3.38%)
     - +44.6 / +12.6 ps
     - release candidate

Run 36 (attempt G at commit 3b2d736) ended ``SIGNOFF PASS mcr-48k: 28 passed`` with every own check passing:
clk insertion and skew 312.0 and 46.1 ps at the slow corner, a 30.0 ps clock edge at the typical corner and hold
buffers on 3.38% of the cell area. Its setup slack, +29.9 ps at the slow corner, was 10.8 ps under run 35's, on
an event counter's carry chain (``g_counter[6].count[0]`` to ``count[31]``, zero skew on one leaf buffer). The same
path had +37.5 ps in run 35 only because run 35's repair had put SLVT cells on it while it sat under the 10 ps
repair margin. Run 37 raises the margins to 25 ps at the tree and 15 ps on the global routes, so that every path
near the worst is repaired.

Sign-off of run 37
------------------

``make signoff-48k SIGNOFF_FLAGS=--record`` at commit 0d7d1c4 ended ``SIGNOFF PASS mcr-48k: 28 passed`` in both
modes, recorded its figures under ``mcr-48k`` in ``runs/signoff.csv``, and every own check passed::

    PASS clock tree: slow corner, insertion 314.7 ps, skew 46.7 ps
    PASS clock tree: fast corner, insertion 216.0 ps, skew 50.1 ps
    hold-buffer area share: 3.38% (limit 10%), 3994 hold buffers of 331.4 um2 in 9806.2 um2 of standard cells
    SLVT cells share: 3.67% (limit 28%), 2582 SLVT cells of 70317 standard cells
    PASS scan_chains: 16 chains hold all 9133 scan flops; clk/rise 15 chains of 605 to 606, hclk/rise 1 chains of 54 to 54
    PASS pool_reserve: the monitor reports the reserve refusing a credit at 10 banks
    idle-power PASS: idle 1.116 mW against busy 27.485 mW of standard cells, ratio 4.06% (limit 15%)
    shift-crossings: PASS
    signoff-48k: the sign-off command and every own check passed

The final DEF has sha256 10dd8cd97b43d5dc..., and the derivative's flow in a second work tree built the same DEF
byte for byte. ``make views-48k`` rebuilt the views from it and its view check passed (LEF unchanged, both Liberty
models within the check's tolerance of the block). The census of the routed layout found no failing endpoint, the
worst at +44.6 ps (admission loop), and the read crossbar's farthest pairs at +244.3 and +256.3 ps
(``run37_worst_paths.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 35
     - Run 36
     - Run 37
   * - clk insertion / skew, slow corner (own check)
     - 334.4 / 45.1 ps
     - 312.0 / 46.1 ps
     - 314.7 / 46.7 ps
   * - clk insertion / skew, fast corner (own check)
     - 217.1 / 34.3 ps
     - 214.6 / 50.0 ps
     - 216.0 / 50.1 ps
   * - hclk insertion / skew, slow / fast (own check)
     - 138.3 / 21.4, 79.6 / 12.9 ps
     - not read
     - 138.7 / 21.6, 80.0 / 12.7 ps
   * - Clock edge at the registers, typical corner (sign-off, limit 60 ps)
     - 57.6 ps
     - 30.0 ps
     - 29.7 ps
   * - Hold buffers (own check)
     - 7,426, 5.94% of cell area
     - 3,983, 3.38%
     - 3,994, 3.38%
   * - Setup slack, functional, SS / TT / FF
     - +40.7 / +177.7 / +246.2 ps
     - +29.9 / +224.7 / +280.5 ps
     - +52.0 / +223.6 / +279.8 ps
   * - Hold slack, FF / TT / SS
     - +13.6 / +15.5 / +13.3 ps
     - +13.1 / +15.9 / +14.3 ps
     - +13.4 / +16.1 / +21.0 ps
   * - SLVT cells (own check)
     - 3.31%
     - 3.29%
     - 3.67%
   * - Standard-cell idle power against busy (own check)
     - 4.20%
     - 4.04%
     - 4.06%
   * - Power on the busy window, of it SRAM macros and clock
     - 153.2, 125.4 and 8.3 mW
     - 152.5, 125.4 and 8.3 mW
     - 152.4, 125.4 and 8.3 mW
   * - Static IR drop, VDD / VSS
     - 1.63% / 1.79%
     - 1.63% / 1.79%
     - 1.63% / 1.79%
   * - Routed standard cells, cell area, wire length
     - 73,942, 10,092 um2, 996,105 um
     - 70,347, 9,804 um2, 996,202 um
     - 70,317, 9,806 um2, 995,930 um
   * - Coverage, mutants caught (all, control)
     - 100% / 97.6%, 28 of 30, 17 of 20
     - the same
     - the same

What it cost
------------

- clk's skew grew from 34.3 to 50.1 ps at the fast corner and from 45.1 to 46.7 ps at the slow corner, within
  the 80 ps aim. At the fast corner the pad buffers speed up more than the long wires of the east branches, so
  the heavily padded subtrees near the clock pin (the event counters in the configuration corner, 165.9 ps) come
  earliest, and the trim, which levels them at the slow corner, leaves them earlier still. Attempt L (the trim's
  skew guard at 40 ps instead of 60) kept 49.9 ps at the fast corner and took 4,883 hold buffers, so the guard
  stays at 60 ps.
- SLVT cells rose from 3.31% to 3.67% of the cells (limit 28%), from the wider setup repair.
- The chains' link wire grew by 10 mm.

Not checked
-----------

The attempts were judged on the flow's extraction and the flow's own timing, not by sign-off. The SRAM views are
abstract and typical-only, so the SRAM paths, macro power and IR drop are estimates, the IR drop on the assumed
bump plan, and DRC ran on the windows that the sign-off command draws.

.. image:: run37_final.png
