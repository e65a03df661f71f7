Run 33: the grade with release 1.2's pins
=========================================

Run 32 closed the hold margin and hclk's padding (``runs/run32.rst``), but the view comparison with release 1.2
(``make views-diff-1200``) found 1,289 of the 1,456 signal pins of its abstract elsewhere than release 1.2's. The
floorplan places the pins from the netlist's connections inside each port group's segment of the edge, and the
grade's netlist differs. A tile would have had to route its links again to take the grade.

Run 33 (commit def0128) gives the grade's floorplan release 1.2's committed abstract as a pin template
(``pin_template``, the grade only). After its own pin placement, every signal pin takes the layer, place and size
that the abstract gives it, and the stage stops unless the abstract places exactly the design's signal pins::

    pins: all 1456 signal pins placed as in /work/main/eco2/views/mcr.lef
    views-diff-1200: the LEF is identical to release 1.2's

The first version read the abstract with one regular expression over the whole file, which took 15 minutes in the
floorplan and then stopped on its own check, since consecutive pins shared the newline that it matched. It now
reads line by line. Release 1.0's routed DEF was rebuilt with the same hash after the change.

Sign-off
--------

``make signoff-1200 SIGNOFF_FLAGS=--record`` at commit def0128 ended ``SIGNOFF PASS mcr-1200: 28 passed`` and
wrote run 33's figures into ``runs/signoff.csv`` under ``mcr-1200``, in place of run 32's. One own check failed:
the floorplan and scan check stopped on chain 7 (``bank_slice[8].u_arbiter.grant[1]`` to 0 scan inputs), while
scan shift passed on the same netlist. Setup repair had put a ``CKINVDCx20`` on that chain link, and the check
followed only cells named INV. It now counts the kit's clock inverters as inverters (commit aa95f87). On a copy of
the DEF with that cell turned into an AND2 the check still fails the chain. ``make own-checks-1200`` then passed
every own check on the same layout::

    PASS scan_chains: 16 chains hold all 8642 scan flops; clk/rise 15 chains of 572 to 574, hclk/rise 1 chains of 54 to 54
    shift-crossings: PASS
    own-checks-1200: every own check passed

``make views-1200`` built the grade's views from run 33's database, and the view check passed::

    views-check: every view agrees with the block

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade, run 32
     - Grade, run 33
   * - Setup slack, functional mode, SS / TT / FF
     - +40.1 / +161.4 / +205.5 ps
     - +44.5 / +146.8 / +191.4 ps
   * - Hold slack, both modes, FF / TT / SS
     - +13.2 / +16.3 / +16.0 ps
     - +11.9 / +17.0 / +15.1 ps
   * - Hold buffers, area share / SLVT share (own checks)
     - 5,612, 4.81% / 6.03%
     - 6,210, 5.26% / 4.79%
   * - Routed standard cells
     - 68,062
     - 68,907
   * - Power on the busy window (TT); idle against busy
     - 152.1 mW; 4.18%
     - 152.8 mW; 4.32%
   * - Static IR drop, VDD / VSS
     - 1.72% / 2.44%
     - 1.87% / 2.27%
   * - clk insertion / skew, slow and fast (own check)
     - 295.9 / 46.2, 191.9 / 33.8 ps
     - 305.6 / 37.5, 203.3 / 35.0 ps
   * - hclk insertion, slow / fast (own check)
     - 144.4 / 82.2 ps
     - 164.6 / 100.7 ps
   * - Mean clock arrival, clk / hclk, slow / fast (sign-off)
     - 260.3 / 132.7, 170.6 / 76.1 ps
     - 280.8 / 153.3, 184.4 / 94.2 ps
   * - Signal pins where release 1.2 has them
     - 167 of 1,456
     - 1,456 of 1,456
   * - Wire length
     - 842,772 um
     - 855,187 um

The worst hold endpoint is scan_in[7]'s path into ``u_ingress.flit_data[124]`` (+11.9 ps at FF, one endpoint under
12 ps, 46 under 15). The hold buffers rose by 598 over run 32 and stay under run 31's 7,064, and hclk's tree came out 20 ps longer.
Both follow from a different placement around the moved pins; we did not trace them further. The final DEF has sha256 01021987bbf2e810...

Not checked: the DRC deck ran on the windows that the command draws. The SRAMs are abstract views with typical
timing only, so their paths, the macro power and the IR figure are estimates, and the IR figure rests on the
assumed bump plan.

.. image:: run33_final.png
