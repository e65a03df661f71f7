Run 18: sign-off of the release 1.1 ECO, with the figures recorded
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` in the project's own folder, at commit 7fb8884 (the
same files apart from the record that this run wrote, the floorplan check and the bench override, which the
own checks below were repeated with). It rebuilt release 1.0's routed database, held its DEF to
``eco/release-1.0.sha256``, synthesized the patched RTL, ran the ECO stages and the whole sign-off command
with ``signoff/mcr_eco.toml``, then the own checks. The ECO's routing is the whole-block route of trial 8
(``runs/eco_trials.rst``), run by make at eight threads, where a first call left 74 violations and two more
calls closed it (230 s for the stage).

Report lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 219 s
    PASS  slack        45 of 45 items passed, 219 s
    PASS  frozen       6 of 6 items passed, 296 s
    PASS  lvs          7 of 7 items passed, 421 s
    PASS  drc          3 of 3 items passed, 866 s
    PASS  ir           2 of 2 items passed, 884 s
    PASS  mutants      2 of 2 items passed, 894 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mcr: 30 passed; not applicable: antenna, levels, faults, record

The [frozen] check held the ECO's final DEF to release 1.0's routed DEF for ports, pins, pin order, outline
and placement, with the 2,303 removed cells listed under except (``signoff/mcr_eco.frozen.toml``, written by
``make eco-frozen``). Its figures: cells_added 4,624, cells_removed 2,303, cells_resized 0, cells_moved 0,
nets_rerouted 35,083. Equivalence was proved against the synthesized patched RTL.

Worst paths from the sign-off command's timing reports:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack
     - From
     - To
   * - func, SS, setup
     - +31.3 ps
     - ``u_config.u_core_registers.g_counter[4].count[2]``
     - ``g_counter[4].count[31]`` (the counter's carry, released logic)
   * - func, SS, hold
     - +20.4 ps
     - ``scan_in[2]``
     - ``u_config.u_cdc.held_read_data[25]`` (SI)
   * - func, FF, setup
     - +306.0 ps
     - ``eg7_credit[3]``
     - ``branch_slice[7].u_branch.credit_return[3]``
   * - func and shift, FF, hold
     - +10.2 ps
     - ``branch_slice[6].u_branch.next_desc[3][9]``
     - ``branch_slice[6].u_branch.head_desc[3][12]`` (SI, a scan neighbour)
   * - shift, SS, setup
     - +6,039.7 ps
     - ``rst_n``
     - ``u_config.u_core_registers.g_counter[4].count[21]``

The setup margin fell from +36.5 ps to +31.3 ps on the released counter's carry, whose wires the whole-block
route laid again. The new arbiter logic is not among the worst paths; in the flow's own extraction its worst
endpoint (``bank_slice[3].u_arbiter.grant[3]``) keeps +32.4 ps.

Own checks::

    FAIL rerouted: 907 rerouted nets are neither patch nets nor within 10 um of a patch cell
    PASS moved: no released cell moved
    PASS scope: all 2303 removed and 0 resized cells lie in the released cones of the change
    views-check: every view agrees with the block
    PASS clock tree: slow corner, insertion 292.9 ps, skew 34.8 ps
    PASS clock tree: fast corner, insertion 195.3 ps, skew 36.7 ps
    hold-buffer area share: 3.88% (limit 10%)
    SLVT cells share: 7.14% (limit 28%)
    FAIL scan_enable_tree: net net10237 of the scan_en tree drives 33 pins
    scan-shift PASS: build/eco/flow/final.v, 16 chains, 8633 scan flops (15 on clk of 571 to 572, 1 on hclk of 54)
    reset-x PASS: build/eco/synth/mcr.v and build/eco/flow/final.v, unknown_control_bits_at_start 46 of 46
    idle-power PASS: idle 1.117 mW against busy 27.449 mW of standard cells, ratio 4.07% (limit 15%)

In the run itself the floorplan check stopped earlier, on the scan chains: it followed a link through at
most four buffers and counted the scan enable tree through plain buffers only, while the ECO's shift-mode
repair and the earlier stages left five buffers on the link from ``scan_in[0]``, four of them hold buffers, and the functional repair an inverter pair on
the scan enable tree. The check now follows links through up to 16 buffers and inverters, and the tree
through buffers and inverter pairs. So extended it finds, on the ECO's DEF and on release 1.0's routed DEF
alike, an inverter pair of repair that drives 33 scan enable pins, above the 24 of the stitched tree. It
stays a miss. The idle-power check failed in the run because the patched bench's file list reached it
broken by the shell; with the list taken from ``TB_SOURCE_DIR`` it passed as above.

The ECO check's count of rerouted nets is a miss of the ECO's own target, since the whole block was routed
again (``runs/eco_trials.rst``).

.. image:: run18_final.png
