Run 14: a wider power mesh, queue straps on M6 and M7, bump pads fed over their pins, scan ends split by clock
===========================================================================================================

Run 13 missed the IR-drop limit at the two east-corner descriptor queues. The drop had two parts of about
equal size. The standard cells around the south-east queue already sat 21.7 mV above ground, because
sign-off gives M8 and M9 the same 0.4 ohm a square as M7, so 1.6 um straps every 10.8 um spread a bump's
current poorly. The queue itself added 14 mV on its own path from the mesh, and the current file shows most
of that in the one M7 strap of each net that crosses a queue (up to 3.4 mA in a single M6 to M7 via).

Three changes went into this run. M8 and M9 straps are now 1.7 um every 5.4 um, close to the deck's 2 um
maximum width with its 1 um spacing, which more than doubles their share of the metal. Each queue's own grid
has M6 straps every 2.16 um and M7 straps every 2.16 um, joined to the core's M8 above. And each bump is
now fed over every M9 pin of its net that lies under its 16 um pad (two or three of them), rather than over
one pin, as a pad's via array does. The bump lattice itself is unchanged (43.2 um per net, VSS half a pitch
off VDD); ``scripts/bump_feeds.py`` writes the points from the DEF's pins, and CI holds the committed list
to the placed DEF.

The scan ends were timed against both clocks, so for fifteen chains the tester's hclk-referenced input met
the 941 ps bound between the clocks, and the shift-mode hold repair on those paths (up to eight buffers on
``scan_in[12]``) cost functional setup. Each end is now timed against its own chain's clock (chain 1 holds
the 54 hclk flops, and the stitching stops if that changes). A first run with the grid changes alone ended
at -2.3 ps of setup in the flow's own report, and this run at +31.0 ps.

The layout went to GDS in the trial folder, and sign-off ran ``--only ir,slack,electrical,grid,drc,clocks``
on it. All six passed; ir failed only on its two pending rows, which nothing fails under any longer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
   * - IR drop, VDD (sign-off)
     - 3.15%, at the north-east queue
     - 1.48%, 10.3 mV at a branch 0 register on the north edge
   * - IR drop, VSS (sign-off)
     - 5.06%, at the south-east queue
     - 2.04%, 14.3 mV at the south-east queue
   * - Setup slack, func, SS (sign-off)
     - +3.6 ps
     - +36.5 ps
   * - Hold slack, worst of both modes (FF)
     - +8.8 ps
     - +10.0 ps
   * - Insertion delay, skew (own check)
     - 315.2 ps, 57.1 ps
     - 292.9 ps, 37.9 ps
   * - Hold buffers, SLVT cells (own checks)
     - 4.37%, 3.31%
     - 3.77%, 3.77%
   * - Design area (flow report)
     - 24,001 um2
     - 23,925 um2

Report lines::

    ir drop/VDD pass 1.4771 % (at most 3), 10.3 mV at branch_slice[0].u_branch.out_data[116]$_SDFF_PP0_ (109.161, 177.39)
    ir drop/VSS pass 2.0434 % (at most 3), 14.3 mV at branch_slice[7].u_queue_ram.u_macro (264.692, 9.936)
    slack setup/func/SS pass 0.036532 ns (at least 0), u_config.u_core_registers.g_counter[4].count[1]$_SDFFE_PP0P_/QN to ...count[31]
    slack hold/func/FF pass 0.01003 ns (at least 0), branch_slice[0].u_branch.out_mask[5]$_SDFF_PP0_/QN to ...out_mask[6]$_SDFF_PP0_/SI
    drc: 3 of 3 items passed; the deck ran on 107 of the die's 532 windows

The global route used 18.45% of the tracks with no overflow, and the router's check found nothing. Not run
here: the checks of the function, equivalence, routing, LVS and power, and the own scan and reset
simulations; the whole sign-off of run 15 covers them.
