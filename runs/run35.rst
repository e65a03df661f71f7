Run 35: first full pass of the 48 KB derivative
===============================================

The derivative ``mcr-48k`` is release 1.2's RTL with 12 banks, laid out from its own synthesis in its own outline
(specification, The 48 KB derivative). Run 35 is its first pass from RTL to GDS and sign-off, at commit c021e77,
with the settings of ``flow/d48k.tcl`` read over the release's.

Synthesis gave 57,211 cells (9,135 registers, 20 macros), against release 1.2's 52,054 and the trial's 56,275 at
12 banks. The outline was derived from that netlist: 26,260.9 um2 counted for utilization at 48% gives a core of
287.712 x 190.350 um inside a die of 292.032 x 194.670 um (3:2). The floorplan check on the placed design::

    PASS outline: die 292.032 x 194.670 um, aspect 1.500, core 287.712 x 190.350 um
    PASS utilization: starting 48.0% (cells with scan 8590 um2 and macros 17671 um2 over 54766 um2), placed 49.6% with taps and repair
    PASS macro_orientation: 6 MY-R0 pairs with 6.72 um channels from x 48.912 to 289.872, 4 queues north and 4 south, all fixed

Placed timing at the slow corner, with scan flops, clock gates, OCV and uncertainty and ideal clocks, was +5.1 ps
before the tree, well inside 5% of 941 ps, so no class of endpoints called for a floorplan or RTL change. After the
tree and repair on the global routes, setup was +29.9 ps and global routing had no overflow.

Widths at 384 cells
-------------------

Beside the first synthesis, every width and constant that the bank count sets was read again in the derivative's
RTL (``build/d48k/src/rtl``, written by ``make d48k-src``). Each holds at 12 banks. This was a reading of the RTL;
the bench below exercises most of them, but no width check of our own runs on them.

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - Range it must hold at 12 banks
   * - Cell number {k, j}
     - ``mcr.v``, ``mcr_ingress.v``, ``mcr_branch.v``, ``mcr_reclaimer.v``
     - k 0 to 31 in bits 8:4, j 0 to 11 in bits 3:0, 9 bits
   * - Free count and reset value
     - ``mcr_admission.v`` (``CELLS``, ``free_count``)
     - 0 to 384 in 10 bits
   * - Reserve compare
     - ``mcr_admission.v``
     - up to 3 VCs kept, widened to the free count's 10 bits
   * - Admission loop
     - ``mcr_admission.v``
     - one grant and up to 9 freed cells a cycle, within 0 to 384
   * - ``FREE_CELLS``
     - ``mcr.v``, ``mcr_config.v``, ``mcr_core_registers.v``
     - 0 to 384, read as ``{22'd0, free_cells}``; the bench reads 384 after reset
   * - Reference totals per VC
     - ``mcr_admission.v``
     - up to 384 x 9 = 3,456 in 12 bits
   * - Release decoders and counts
     - ``mcr_reclaimer.v``
     - row 32-hot, column 12-hot, cell bit 0 to 383; a cell's count 0 to 9 in 4 bits
   * - Free map search and list
     - ``mcr_free_map.v``
     - column 0 to 11 in 4 bits, row 0 to 31 in 5 bits, a 32 x 12 map; list count 0 to 3
   * - Crossbar and bank selects
     - ``mcr_read_crossbar.v``, ``mcr_ingress.v``, ``mcr_branch.v``
     - 12-bit one-hot selects, bank index 0 to 11 in 4 bits
   * - Flit address
     - ``mcr_flit_address.v``
     - j + f at most 18, below 24, so one subtraction wraps it; row 8k + f 0 to 255

The locked bench passes all 12 runs on the derivative (``make bench-48k``). Its ``pool_reserve`` run notes, with
every egress stalled under unicast traffic on VCs 1 to 3::

    VCs 1 to 3 hold 363 cells (121, 121, 121) of 384, FREE_CELLS 17, 60 VC 0 packets delivered
    363 cells, FREE_CELLS 21
    466 VC 0 packets delivered and 465 credits issued in 2,000 cycles, FREE_CELLS 0

The reserve for VC 0 would bind at 383 cells held, so no run reaches it. ``make reserve-bound-48k`` shows in every
run that the reserve refuses no credit (``tb/README.rst``, The 48 KB derivative).

Crossings in the shift mode
---------------------------

The first routed pass used release 1.2's shift constraints and ended at -74.0 ps of setup in the functional mode,
on the crossing from ``u_config.u_cdc.held_index`` (hclk) to ``held_read_data`` (clk), bounded by one core period::

    hold22391/Y (BUFx4_ASAP7_75t_L) ... hold16630/Y (BUFx2_ASAP7_75t_L)
    -74.0   slack (VIOLATED)

The shift mode times both clocks from one tester edge, and hclk's tree (138 ps) is about 200 ps shorter than
clk's (334 ps) in the derivative, so the shift-mode hold repair put up to 20 buffers on each such path. The 1.2 GHz
grade met the same cause in its run 29. We took its answer: ``constraints/shift_48k.sdc`` takes the hold check off
the functional crossing endpoints in the shift mode only, by name, and ``make shift-crossings-48k`` lists them from
the timer on the routed layout and passes only when the exception names exactly them and no chain link. With it,
the flow's final timing read +33.0 ps of setup and +12.4 ps of hold.

Sign-off
--------

``make signoff-48k`` ran the sign-off command and every own check on the routed layout. The sign-off command ended
``SIGNOFF FAIL mcr-48k: 28 passed; failed: record``, the only failure being that ``runs/signoff.csv`` held no row
for ``mcr-48k`` yet, and every own check passed::

    PASS clock tree: slow corner, insertion 334.4 ps, skew 45.1 ps
    PASS clock tree: fast corner, insertion 217.1 ps, skew 34.3 ps
    hold-buffer area share: 5.94% (limit 10%), 7426 hold buffers of 599.3 um2 in 10092.4 um2 of standard cells
    SLVT cells share: 3.31% (limit 28%), 2449 SLVT cells of 73942 standard cells
    PASS scan_chains: 16 chains hold all 9133 scan flops; clk/rise 15 chains of 605 to 606, hclk/rise 1 chains of 54 to 54
    scan-shift PASS: build/d48k/flow/final.v, 16 chains, 9133 scan flops
    reset-x PASS: build/d48k/flow/final.v, unknown_control_bits_at_start 46 of 46, unknown_data_bit_samples eg 0 ahb_hrdata 0
    idle-power PASS: idle 1.188 mW against busy 28.260 mW of standard cells, ratio 4.20% (limit 15%)
    shift-crossings: PASS

The same layout was then signed off again by ``make signoff-48k SIGNOFF_FLAGS=--record``, which wrote its figures
into ``runs/signoff.csv`` under ``mcr-48k`` and ended ``SIGNOFF PASS mcr-48k: 28 passed``, with every own check
passing again with the same figures, and exited 0. The final DEF has sha256 dd567f20a7dc8455...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 25)
     - Derivative, run 35
   * - Setup slack, functional mode, SS / TT / FF
     - +36.4 / +262.4 / +305.7 ps
     - +40.7 / +177.7 / +246.2 ps
   * - Setup slack, shift mode, SS
     - +6,071.6 ps
     - +6,113.4 ps
   * - Hold slack, both modes, FF / TT / SS
     - +10.4 / +17.8 / +21.1 ps
     - +13.6 / +15.5 / +13.3 ps
   * - Power on the busy window (TT), SRAM macros of it
     - 141.9 mW, 115.0 mW
     - 153.2 mW, 125.4 mW (estimate)
   * - Static IR drop, VDD / VSS
     - 1.48% / 2.04%
     - 1.63% / 1.79%
   * - Cells after synthesis / routed standard cells / registers
     - 52,054 / 65,588 / 8,635
     - 57,211 / 73,942 / 9,135
   * - Core, die, starting utilization
     - 47,013 um2, 48,946 um2, 48.0%
     - 54,766 um2, 56,850 um2, 48.0%
   * - Hold-buffer area share / SLVT cell share (own checks)
     - 3.88% / 7.11%
     - 5.94% (7,426 buffers) / 3.31%
   * - clk insertion / skew, slow (own check)
     - 293.0 / 34.7 ps
     - 334.4 / 45.1 ps
   * - clk insertion / skew, fast (own check)
     - 195.7 / 37.1 ps
     - 217.1 / 34.3 ps
   * - hclk insertion, slow / fast (own check)
     - 139.2 / 81.1 ps (run 16)
     - 138.3 / 79.6 ps
   * - hclk skew, slow / fast (own check, latest less earliest)
     - not recorded
     - 21.4 / 12.9 ps
   * - Clock slew at registers, typical corner (sign-off, limit 60 ps)
     - 53.5 ps (``make signoff`` at commit 248822f)
     - 57.6 ps
   * - Utilization after routing (sign-off)
     - 51.4% (``make signoff`` at commit 248822f)
     - 51.1%
   * - Standard-cell idle power against busy (TT, own check)
     - 4.10%
     - 4.20%
   * - Head-flit latency / fanout-4 rate (bench)
     - 7 cycles / 1,000 flits in 1,000 cycles
     - 7 cycles / 1,000 flits in 1,000 cycles
   * - Wire length
     - 904,745 um
     - 996,105 um

Paths
-----

The census of the routed layout (``make census-48k-routed``) timed 27,207 endpoints, none failing, with the worst at
+33.0 ps (CAP register to the admission's free count). Eight classes lie within 5% of the period, none of them the
crossbar. The admission loop has +63.7 ps. The read crossbar's farthest pairs have room to spare, so no register
was added on them (``make crossbar-48k``)::

    # class crossbar_bank11_to_branch0
                                 178.4   slack (MET)
    # class crossbar_bank11_to_branch4
                                 253.2   slack (MET)

The worst path of each class and both crossbar paths are in ``run35_worst_paths.txt``. The write bus to the far
bank has +154.3 ps (``u_ingress.old_data[89]`` to bank 11).

Released products
-----------------

The derivative's changes leave the released products' files alone, apart from the floorplan check, which now
reads settings files over one another and reads the release's alone as before. ``make signoff`` at commit 248822f
signed off release 1.2 (``SIGNOFF PASS mcr: 31 passed``) and the 1.2 GHz grade (``SIGNOFF PASS mcr-1200: 29
passed``), each with every own check, and exited 0. Its ECO starts found release 1.0's and 1.1's routed DEFs with
their recorded hashes (2f0b8642... and 03b4d226...).

Open
----

- clk's insertion delay is 334.4 ps at the slow corner, 15.6 ps under the limit and above the 310 to 320 ps that
  the plan estimated. Its latest sinks are reclaimer registers in the south of the west band.
- The clock slew at the registers is 57.6 ps at the typical corner, against sign-off's 60 ps.
- Hold buffers take 5.94% of the cell area, against release 1.2's 3.88%. The ECO's hold repair to 12 ps in the
  functional mode alone added 1,899 cells.
- Not checked: the DRC deck ran on the windows that the command draws. The SRAMs are abstract views with typical
  timing only, so their paths, the macro power and the IR figure are estimates, and the IR figure rests on the
  assumed bump plan (feed points from the derivative's own M9 pins under the tile's bump lattice).

.. image:: run35_final.png
