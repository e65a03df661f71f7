Run 39: power census of release 1.2 and the first full pass of mcr-lp
======================================================================

``mcr-lp`` is release 1.2's function, ports, outline and pins with a clock gate at every macro clock pin and a quiet
write bus (specification, The low-power version). Before any design change we split release 1.2's power on its
routed layout. Run 39 is then ``mcr-lp``'s first pass from RTL to GDS and ``make signoff-lp SIGNOFF_FLAGS=--record``.
Its layout inputs were committed unchanged as commits a5ce871 (flow), d0785bc (RTL patch, settings, configuration)
and 6a45ce7 (census classes), and make finds the layout up to date at 6a45ce7.

Where release 1.2's power goes
------------------------------

``make power-census`` reads the sign-off's power run of release 1.2 (``make signoff`` at commit 248822f, the DEF of
runs 25 and 26): its figures, its per-instance report, the activity it was annotated with and the macros' Liberty.
It adds up to the sign-off's 141.865 mW exactly.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (mW)
     - Plan's estimate
   * - Fixed IR figures, 10 x 5 mW and 8 x 1 mW
     - 58.000
     - 58
   * - Bank clock pins
     - 8.084 (clocked in 15 to 36% of cycles, 28% on average)
     - about 21 (75%)
   * - Queue clock pins, ``wclk`` and ``rclk``
     - 45.738 (every cycle)
     - about 24
   * - Macro data, address and enable pins
     - 0.822
     - 11.5 with leakage, 8.4 of it the write bus
   * - Macro leakage
     - 2.320
     -
   * - Standard cells: clock tree, registers, hold buffers, other logic
     - 8.550, 7.799, 0.757, 9.795 (26.900)
     - 26.9
   * - Total
     - 141.865
     - 141.9

A pin that runs every cycle costs 2.86 mW (1.345 pJ an edge at 1.0627 GHz), as the plan had it. The rest differs:

- The queues were never written or read in the busy window (``wen_in`` and ``ren_in`` without a toggle), because with
  no contention every descriptor goes straight into a head or next register. Their 16 clock pins still ran every
  cycle on the branch gates, a third of the block's power.
- The banks were accessed in 20% of cycles, not 45%, since one read serves every branch of a row, and were clocked
  in 28%, because the bank gate also stays open in the cycle after an access.
- The power run books no internal energy on the macros' bus pins, only on their clock and scalar enable pins. Priced
  at the Liberty's 0.013 pJ an edge, the banks' write data pins would cost 8.8 mW, but none of it is in
  ``power_mw``. A quiet write bus saves only the switching of its wires there.

Gating the queue clocks alone was therefore worth about 45 mW, far more than the plan's 24 mW, and the bank gates
at most 2.4 mW.

First full pass
---------------

Synthesis gave 52,268 cells (52,250 standard cells, 18 macros), against release 1.2's 52,054. The floorplan is
release 1.2's with all 1,456 signal pins placed from release 1.2's committed abstract, and the 26 leaf gates fixed
beside their pins as ``ICGx8DC_ASAP7_75t_SL``. Placed timing at the slow corner, with scan flops, clock gates, OCV,
uncertainty and ideal clocks, was +43.8 ps, and global routing had no overflow. The synthesized and placed netlists
were proved equal to the RTL, and the early sign-off passed on the synthesized netlist.

The sign-off passed at the first pass::

    PASS  power        4 of 4 items passed, 662 s
    PASS  clocks       16 of 16 items passed, 894 s
    PASS  mutants      2 of 2 items passed, 933 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS mcr-lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``power_mw`` is 91.256 mW against the goal of 115 mW. Every own check passed, with one fix to the target: the
idle-power check read the gating assertion's closing lines, which follow ``BENCH PASS``, as the bench's last line
and stopped. It now runs the bench without the assertion (``lp/lp.mk``), and passed at 4.42%. The macro clock pin
report (``make macro-pins-lp``) was added after the run started and was run on its layout by hand.

Census of mcr-lp
~~~~~~~~~~~~~~~~

``make power-census-lp``, item by item against release 1.2:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (mW)
     - ``mcr-lp`` (mW)
     - Change
   * - Fixed IR figures
     - 58.000
     - 58.000
     -
   * - Bank clock pins
     - 8.084
     - 5.717
     - clocked exactly in the 20% of cycles with an access
   * - Queue clock pins
     - 45.738
     - 0.000
     - no queue gate opened in the busy window
   * - Macro data, address and enable pins
     - 0.822
     - 0.831
     -
   * - Macro leakage
     - 2.320
     - 2.320
     -
   * - Standard cells, clock tree
     - 8.550
     - 7.710
     - 26 gates added, 26 SRAM clock buffers and part of the branch trees gone
   * - Standard cells, registers
     - 7.799
     - 7.805
     -
   * - Standard cells, hold buffers
     - 0.757
     - 0.579
     - 3,227 hold buffers against release 1.2's
   * - Standard cells, other logic
     - 9.795
     - 8.293
     - a quiet bus at the banks that do not write
   * - ``power_mw`` (goal: at most 115)
     - 141.865
     - 91.256
     - 35.7% lower
   * - Bank write data pins priced at the Liberty, not in ``power_mw``
     - 8.78
     - 1.74
     -

Figures against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's figures are those of its sign-off by ``make signoff`` at commit 248822f (the DEF of runs 25 and 26).
The clock figures of both come from ``scripts/clock_tree_figures.tcl`` (``make handoff-figures``) on the routed
netlist, and the macro pins from ``scripts/macro_clock_pins.tcl`` on each final database, both run on release 1.2's
by hand.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ``mcr-lp``, run 39
   * - Setup slack, func, SS / TT / FF
     - +36.4 / +262.4 / +305.7 ps
     - +47.4 / +279.6 / +316.0 ps
   * - Setup slack, shift, SS
     - +6,071.6 ps
     - +6,129.5 ps
   * - Hold slack, both modes, SS / TT / FF
     - +21.1 / +17.8 / +10.4 ps
     - +19.4 / +18.9 / +12.4 ps
   * - Hold into the macros' data, address and enable pins, FF
     - +15.9 ps
     - +21.0 ps
   * - Power on the busy window, TT
     - 141.9 mW (macros 115.0)
     - 91.3 mW (macros 66.9)
   * - Static IR drop, VDD / VSS
     - 1.48% / 2.04%
     - 1.02% / 1.22%
   * - Cells after synthesis, routed
     - 52,054 standard cells, 65,588
     - 52,250 standard cells, 63,573
   * - Die, starting utilization
     - 270.972 x 180.630 um, 48.3%
     - the same, 48.3%
   * - Hold-buffer area share, SLVT share
     - 3.88%, 7.11%
     - 2.98% (3,227 buffers), 3.25%
   * - clk insertion and skew, SS
     - 293.0 and 34.7 ps
     - 294.6 and 42.0 ps
   * - clk insertion and skew, FF
     - 195.7 and 37.1 ps
     - 195.7 and 35.4 ps
   * - hclk insertion, earliest, SS / FF
     - 139.1, 130.4 / 81.1, 74.8 ps
     - 148.0, 126.5 / 84.3, 71.4 ps
   * - Macro clock pins: arrival at SS, edge at SS / FF
     - 285.7 to 301.6 ps, 22 to 25 / 13 to 16 ps
     - 265.3 to 287.4 ps, 28 to 30 / 15 to 16 ps
   * - Clock edge at the registers, TT
     - 53.5 ps
     - 25.9 ps
   * - Idle ratio of standard-cell power
     - 4.10%
     - 4.42% (1.093 of 24.739 mW)
   * - Head-flit latency, fanout-4 rate (mixed and one-flit)
     - 7 cycles, 1,000 and 1,000
     - 7 cycles, 1,000 and 1,000
   * - Coverage, lines and branches; mutants caught (all, control)
     - 100% and 97.6%; 28 of 30, 17 of 20
     - 100% and 97.6%; 27 of 30, 16 of 20

The earliest clk pin is now a bank clock pin (bank 7 at 252.7 ps), since the leaf gates hang straight on their
parent gates, where release 1.2 put a buffer of its own at the leaf level in front of each pin. That spread the
skew from 34.7 to 42.0 ps, well inside 80 ps, and eased hold at the macros' inputs by 5 ps.

Path census of the routed layout (``runs/run39_worst_paths.txt``)::

    class                              failing  near    worst       TNS stages  worst path
    event_counters                           0     3     42.8       0.0     21  u_config...g_counter[6].count[2] -> ...count[31]
    write_bus_far_bank                       0   128    158.5       0.0      9  u_ingress.new_data[62] -> bank_slice[9].u_ram.u_macro/wd_in[62]
    leaf_gate_enables                        0    26    303.3       0.0     13  branch_slice[3].u_branch.arrival_vc[0] -> ...u_write_gate.u_icg/ENA

At placement, with ideal clocks, the same classes read +128.9 and +382.0 ps. The leaf-gate enables lose about 79 ps
to the gate's early clock and setup once the tree is in, as the plan expected, and keep 303 ps. The write bus into
the farthest bank, through its new select, keeps 158.5 ps.

Mutant survivors on the sign-off's draw: 11 (a test enable stuck at 1), 93, 94 and 100 (release 1.2's), and three in
the new store logic: 19 and 29 hold a queue's write enable high, and 102 holds the write gate's cover open. None is
caught by the locked bench alone, because with the gate open only where a write can come, a held write enable only
rewrites a slot beyond the write pointer, and a wider cover only costs power. The gating assertion and the directed
cases that answer them are in the testbench notes.

What was not run or is open
---------------------------

- The hand-off views of ``mcr-lp`` were not built, so its LEF was not compared with release 1.2's. The floorplan
  placed every signal pin from release 1.2's abstract, and the floorplan check passed ``pin_sides`` on the final DEF.
- The power figures rest on typical-only SRAM views and on the specification's per-macro IR figures, so they are
  estimates, as release 1.2's are. The census of both products reads the same kind of report.
- Under traffic that backs up the queues, the queue gates open with each stored descriptor. The busy window of the
  workload run has none, so its power shows no queue clock at all.
- The DRC deck ran on 107 of the die's 532 windows, as the sign-off draws them.
