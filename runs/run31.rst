Runs 30 and 31: the grade's first pass made clean in the flow
============================================================

Run 29 left the grade's RTL with three misses, and each had its cause in the layout flow, not in the RTL. Runs
30 and 31 take the same RTL (``grade/rtl`` unchanged since commit 3a68aa7) and the same constraints through the
flow with these changes, each judged first on a trial copy at four threads (``runs/run29.rst``):

- hclk's subtrees are padded to clk's latest sink (``clock_fabric_target core``), so that the shift mode, which
  times both clocks from one tester edge, no longer pads the crossings from hclk into clk for hold;
- the slew repair with scan_en free frees scan_mode too;
- ``clock_tree_span`` goes back to the release's value, since its extra trees set the latest sinks;
- the route hold margin goes from 14 to 18 ps, since at 14 ps scan_in[1]'s path into the hclk chain read 8.7 ps of
  hold at the fast corner in sign-off on the trial.

Run 30 (commit 619f72f) passed every group of the sign-off command but one, and every own check::

    FAIL  electrical   9 of 13 items passed, 281 s
            fail slew/func/SS: 1 pins over; worst hold15282/Y 0.4933 ns (at most 0.32)
    SIGNOFF FAIL mcr-1200 (not signed off): 27 passed; failed: electrical; ...

``hold15282`` is a BUFx2 that the hold repair on the global routes put in front of the 16 write-mask pins of
branch 2's queue SRAM, and nothing repaired slew after it. Run 31 (commit bdf479b) repairs slew and load once
more behind that hold repair (``route_repair_after_hold``, set for the grade only). It resized one cell and
added two buffers on that net, and ``make signoff-1200 GRADE_SIGNOFF_FLAGS=--record`` passed::

    SIGNOFF PASS mcr-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-1200: the sign-off command and every own check passed

``--record`` wrote run 31's figures to ``runs/signoff.csv`` under ``mcr-1200``, in place of run 29's. The record
check was therefore written, not compared, in this run. ``make signoff-1200`` was then run once more on the same
layout at the committed state (commit 7ea7b06), with the record compared, and exited 0::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS mcr-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-1200: the sign-off command and every own check passed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (941 ps)
     - Grade, run 29
     - Grade, run 31
   * - Setup slack, functional mode, SS / TT / FF
     - +36.4 / +262.4 / +305.7 ps
     - -162.4 / +124.4 / +177.6 ps
     - +43.4 / +164.8 / +206.2 ps
   * - Setup slack, shift mode, SS / TT / FF
     - +6,071.6 / +6,314.7 / +6,446.5 ps
     - +6,200.3 / +6,416.2 / +6,527.1 ps
     - +6,203.7 / +6,419.0 / +6,538.1 ps
   * - Hold slack, both modes, FF / TT / SS
     - +10.4 / +17.8 / +21.1 ps
     - +9.6 / +14.4 / +24.1 ps
     - +13.2 / +19.0 / +23.0 ps
   * - Power on the busy window (TT), SRAM macros of it
     - 141.9 mW, 115.0 mW
     - 154.3 mW, 122.2 mW
     - 152.1 mW, 122.2 mW
   * - Static IR drop, VDD / VSS
     - 1.48% / 2.04%
     - 1.96% / 2.45%
     - 1.75% / 2.39%
   * - Cells after synthesis / routed standard cells / registers
     - 52,054 / 65,588 / 8,635
     - 55,101 / 71,956 / 8,644
     - 55,101 / 69,537 / 8,644
   * - clk insertion delay, slow / fast (own check)
     - 293.0 / 195.7 ps
     - 371.1 / 235.4 ps
     - 295.7 / 192.4 ps
   * - clk skew, slow / fast (own check)
     - 34.7 / 37.1 ps
     - 44.3 / 31.6 ps
     - 44.2 / 34.1 ps
   * - hclk insertion delay, slow / fast
     - not recorded
     - 144.4 / 81.9 ps
     - 287.0 / 161.4 ps
   * - Clock edge at the registers, typical corner (sign-off, limit 60 ps)
     - not recorded
     - 52.8 ps
     - 52.4 ps
   * - Clock pad buffers / hold buffers
     - not recorded / 3,990 (release 1.0's layout)
     - 1,295 / 7,906
     - 167 / 7,064
   * - Standard-cell idle power against busy (TT, own check)
     - 4.10%
     - 4.31%
     - 4.15% (1.257 / 30.253 mW)
   * - Hold-buffer area share / SLVT cell share (own checks)
     - 3.88% / 7.11%
     - 6.81% / 4.68%
     - 5.84% / 3.32%
   * - Head-flit latency / fanout-4 rate (locked bench at 833 ps)
     - 7 cycles / 1,000 flits a kcycle
     - 7 cycles / 1,000
     - 7 cycles / 1,000
   * - Coverage, lines / branches; mutants caught, all / control
     - 100% / 97.6%; 28 of 30, 17 of 20
     - 99.6% / 97.4%; 86.7% / 90.0%
     - 99.6% / 97.4%; 86.7% / 90.0%
   * - Wire length
     - 904,745 um
     - 855,671 um
     - 848,813 um

The census of run 31's routed layout (``make census-1200-routed``, ``run31_worst_paths.txt`` beside this record)
has no failing endpoint. The worst is +30.0 ps in the flow's extraction, and four classes lie within 5% of the
period::

    census: 25696 endpoints timed, 0 failing, worst 30.0 ps, total negative slack 0.0 ps, against 833 ps
    branch_queue                             0    10     30.0       0.0     16  branch_slice[7].u_branch.read_pointer[3][0]$_SDFF_PP0_/QN -> branch_slice[7].u_branch.cache_half[1]$_SDFF_PP0_/D
    arbiter_group                            0     1     35.2       0.0     20  bank_slice[2].u_arbiter.due[6]$_SDFF_PP0_/QN -> bank_slice[2].u_arbiter.grant[7]$_SDFF_PP0_/D
    reclaimer_counts                         0     1     39.8       0.0     12  u_reclaimer.port_cell[1][4]$_DFFE_PP_/QN -> u_reclaimer.cell_row[7].plane_3[9]$_DFFE_PP_/D
    u_config.u_core_registers.g_cap[*] to u_admission       0     2     40.2       0.0     17  ...
    admission loop: worst slack 120.9 ps, u_admission.outstanding[2][0]$_SDFF_PP0_/QN -> u_admission.free_count[9]$_SDFF_PP0_/D

The block, bank and branch gates stand at the taps of the clock spine, next to the root, as in the releases
(``cts`` log: taps west, channel_0 to channel_4 and config with 36 design gates between them), and the idle
ratio stays near release 1.2's. The scan_en tree kept its 444 buffers with no net over 24 SE pins after every
stage that repairs and on the final database. Scan shift, four-state reset on both netlists, and the floorplan and scan check on the final DEF
passed. Release 1.0's routed DEF was rebuilt with the same hash after each change of the flow's scripts.

Costs and open points
---------------------

- The hold margin of 18 ps at global route added 4,717 hold buffers there, against 2,088 at 14 ps on release
  1.2's RTL (run 28). The share stays under the limit, but the margin is set for the whole design to cover one port
  path. A hold ECO in the functional mode on the routed database would cost less.
- hclk's insertion delay rose to 287 ps to match clk's. The specification's limit is on the core clock, and
  hclk's port budgets count from its own mean arrival, so no figure breaks, but the tile sees a later fabric
  clock than release 1.2's.
- The flow ran on eight threads, and a repeat of run 29's inputs gave the same DEF. Runs 30 and 31 were not
  repeated.
- Not checked: the DRC deck ran on the windows that the command draws. The SRAMs are abstract views with typical
  timing only, so their paths, the macro power and the IR figure are estimates, and the IR figure rests on the
  assumed bump plan.

.. image:: run31_final.png
