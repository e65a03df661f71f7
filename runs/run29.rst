Run 29: first full pass of the 1.2 GHz grade
============================================

The grade's own RTL (``grade/rtl`` at commit df94e65, with the three changes of the census classes) went through
the whole flow at 833 ps with the grade's settings (``flow/grade_1200.tcl``): scan, clock tree, routing and GDS.
``make signoff-1200 GRADE_SIGNOFF_FLAGS=--record`` then ran the sign-off command on ``signoff/mcr_1200.toml``
in both modes, and every own check. The flow ran on eight threads, and a second build of the same inputs gave
the same final DEF (sha256 ``fae9a1b1...``).

The pass is dirty, as a first pass may be. The sign-off command failed two groups, and one own check failed::

    FAIL  electrical   11 of 13 items passed, 244 s
            fail slew/func/SS: 4 pins over; worst rebuffer294/A 0.3251 ns (at most 0.32), bank_slice[2].u_gate.u_icg/SE 0.3239 ns (at most 0.32)
    FAIL  slack        44 of 45 items passed, 252 s
            fail setup/func/SS: -0.16241 ns (at least 0), u_config.u_cdc.held_index[2]$_DFFE_PP_/QN to u_config.u_cdc.held_read_data[14]$_DFFE_PP_/D; 122 of 20081 endpoints miss, by 9.013 ns in all
    SIGNOFF FAIL mcr-1200 (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL insertion_delay: 371.1 ps, over 350 ps

Every other group passed: lock, bench, crossings, equivalence, coverage, mutants, power, IR drop, DRC, LVS,
routing, clocks and the rest. ``--record`` wrote the grade's first 20 figures to ``runs/signoff.csv`` under
``mcr-1200``.

Figures against release 1.2
---------------------------

Release 1.2's figures are those of its release record (run 25). Slack, power, IR drop and cell counts come from the
sign-off command's report, the rest from the own checks (``make own-checks-1200``, whose idle-power run was
repeated after the fix below, and ``scripts/clock_tree_figures.tcl`` at the fast corner by hand).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (941 ps)
     - Grade, run 29 (833 ps)
   * - Setup slack, functional mode, SS / TT / FF
     - +36.4 / +262.4 / +305.7 ps
     - **-162.4** / +124.4 / +177.6 ps
   * - Setup slack, shift mode, SS / TT / FF
     - +6,071.6 / +6,314.7 / +6,446.5 ps
     - +6,200.3 / +6,416.2 / +6,527.1 ps
   * - Hold slack, both modes, FF / TT / SS
     - +10.4 / +17.8 / +21.1 ps
     - **+9.6** / +14.4 / +24.1 ps
   * - Power on the busy window (TT), SRAM macros of it
     - 141.9 mW, 115.0 mW
     - 154.3 mW, 122.2 mW
   * - Static IR drop, VDD / VSS
     - 1.48% / 2.04%
     - 1.96% / 2.45%
   * - Cells after synthesis / routed standard cells / registers
     - 52,054 / 65,588 / 8,635
     - 55,101 / 71,956 / 8,644
   * - clk insertion delay, slow / fast (own check)
     - 293.0 / 195.7 ps
     - **371.1** / 235.4 ps
   * - clk skew, slow / fast (own check)
     - 34.7 / 37.1 ps
     - 44.3 / 31.6 ps
   * - hclk insertion delay, slow / fast
     - not recorded
     - 144.4 / 81.9 ps
   * - Standard-cell idle power against busy (TT, own check)
     - 4.10%
     - 4.31% (1.397 / 32.409 mW)
   * - Hold-buffer area share / SLVT cell share (own checks)
     - 3.88% / 7.11%
     - 6.81% (7,906 buffers) / 4.68%
   * - Head-flit latency / fanout-4 rate (locked bench at 833 ps)
     - 7 cycles / 1,000 flits a kcycle
     - 7 cycles / 1,000 flits a kcycle
   * - Coverage, lines / branches; mutants caught, all / control
     - 100% / 97.6% (release 1.1)
     - 99.6% / 97.4%; 86.7% / 90.0%

The scan_en tree kept its 444 buffers, and no net of it drove more than 24 SE pins after ``place_detail``,
``cts_repair``, ``shift_hold``, ``global_route``, ``eco`` and on the final database. Scan shift, four-state reset
on the synthesized and the routed netlist, and the floorplan and scan check on the final DEF passed. The bank and
branch gates stand at the spine, as in the releases, and the idle ratio stayed near release 1.2's.

Causes
------

**Crossings.** All 122 failing endpoints are paths from the fabric side's held handshake registers
(``held_index``, ``held_write``) into core registers, which the functional constraints bound at one core period.
The paths themselves are short. Each carries a chain of up to 17 hold buffers, about 440 ps at the slow corner::

     2    7.5822    0.0855    0.0973    0.0973 v u_config.u_cdc.held_index[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     1    0.6413    0.0171    0.0555    0.1529 v hold19110/Y (BUFx4_ASAP7_75t_L)
    ...
     1    1.2120    0.0091    0.0172    0.5368 v hold15630/Y (BUFx3_ASAP7_75t_SL)
    ...
                                       -0.1624   slack (VIOLATED)

The buffers come from the shift mode. Its constraints time clk and hclk from one tester edge, with hold between
them, and hclk's 54 registers had their clock 155 ps before clk's 8,600 at the fast corner (240 ps at the slow
one). ``shift_hold`` and the routed ``eco`` stage padded every hclk-to-clk path for that hold (975 and 1,805
buffers), and the crossings paid for it in the functional mode. Release 1.2 has the same skew and padding, but
its bound is 941 ps.

**Slew on scan_mode.** The four pins over 320 ps hang on one net of scan_mode's tree to the bank gates' test
enables. scan_mode is a case constant in both modes, so repair saw no slew on it, as it saw none on scan_en's tree
before the flow repaired that tree with scan_en free.

**Insertion delay.** ``clock_tree_span`` of 45 um gave 117 inferred gates a tree of their own (162 tree nets
against release 1.2's 45). Behind the reclaimer's gate, which stands farthest from the clock pin, that extra
level made the latest sinks about 390 ps at placement, and the balance then padded every other subtree up to
them with 1,295 pad buffers. A trial with a span of 60 um still reached 401 ps.

Trials on copies of the layout (four threads, so not the numbered run) of the fixes:

.. list-table::
   :header-rows: 1

   * - Trial
     - clk latency at placement
     - Flow's final setup SS / hold FF
     - Hold buffers
   * - run 29
     - 351 to 393 ps
     - -172.3 / +10.7 ps
     - 7,906
   * - hclk padded to clk's latest sink, scan_mode freed in slew repair
     - 351 to 393 ps (hclk 378 to 396)
     - +28.3 / +11.4 ps
     - 6,373
   * - the same, span 60 um
     - 356 to 401 ps
     - +36.8 / +12.3 ps
     - not counted

Other findings
--------------

- The first sign-off run's own checks got the bench's file list cut after its first file, because the loop passed
  each check through ``eval``. idle-power failed to run, and the fast-corner clock figures and the cell shares were
  never reached behind the slow corner's failure. Both are fixed (``grade/grade.mk``, ``flow/flow.mk``), and the
  figures above come from runs after the fix on the same layout.
- At 833 ps two clock edges can fall in the whole nanosecond that the bench prints, so idle-power could not place
  its windows. It now takes the first pair of edges a whole number of cycles apart, which may sit one cycle before
  the bench's window, and says so.
- The census's report of each class's worst path picked the worst path of the end's clock group, which for a
  crossing is another path. It now reports the path by its start and end.
- Mutant survivors: one of the six (branch 3, VC 2, in ``mcr_front_next``) is answered by the new directed case
  ``tests/cases/tb_store_refill.sv``; the other five are listed in ``tests/cases/README.rst`` as unreachable.

Worst path of each class on the routed layout (``run29_worst_paths.txt`` beside this record, routed parasitics,
propagated clocks, slow corner):

.. list-table::
   :header-rows: 1

   * - Class
     - Failing
     - Worst (ps)
     - Worst path
   * - crossing, fabric handshake to u_cdc's held read data
     - 32
     - -172.3
     - ``u_config.u_cdc.held_index[2]`` to ``u_config.u_cdc.held_read_data[14]``
   * - crossing, fabric handshake to the event counters
     - 98
     - -154.8
     - ``u_config.u_cdc.held_index[2]`` to ``g_counter[3].count[13]``
   * - crossing, fabric handshake to the core registers
     - 5
     - -133.4
     - ``u_config.u_cdc.held_index[2]`` to ``u_core_registers.error[4]``
   * - egress credit port to the branch
     - 0
     - +21.2
     - ``eg3_credit[1]`` to ``branch_slice[3].u_branch.credit_return[1]``
   * - event counters
     - 0
     - +30.5
     - ``events[10]`` to ``g_counter[10].count[31]``
   * - reclaimer counts
     - 0
     - +34.1
     - ``u_reclaimer.port_cell[3][4]`` to ``u_reclaimer.free_cells[44]``
   * - branch queue
     - 0
     - +36.5
     - ``branch_slice[6].u_branch.head_desc[3][10]`` to ``current_bank[1]``
   * - limits to admission
     - 0
     - +39.2
     - ``g_cap[0].limit[0]`` to ``u_admission.slots[11][4]``

The census's own slack differs from sign-off's by the 10 ps between -172.3 and -162.4, since it reads the
flow's extraction. The admission loop has +70.2 ps on the routed layout. The classes of run 27 (bank grant into
the branch, grant into the egress, releases into the admission) are gone from the list below +41.6 ps.

Not checked: the DRC deck ran on the windows that the command draws. The SRAMs are abstract views with typical
timing only, so their paths, the macro power and the IR figure are estimates, and the IR figure rests on the
assumed bump plan.

.. image:: run29_final.png
