Run 21: sign-off of the release 1.1 ECO, with the figures recorded
=================================================================

Its layout was released as commit b873ddc (release run 22) and then replaced: of its 15 hold pads, 5 stood
on paths that the ECO had not made worse, and run 23 signed off the layout that pads only the other 10.

``make signoff SIGNOFF_FLAGS=--record`` in the project's own folder at commit bf7e856 (the record that it
wrote is commit b873ddc). It rebuilt nothing of release 1.0 (its stages' inputs were unchanged), ran the ECO
stages that had changed, the whole sign-off command with ``signoff/mcr_eco.toml`` and then the own checks.
The ECO's routing is that of trial 16 and its repair that of trial 23 with the hold pads that run 20 called
for (``runs/eco_trials.rst``, ``runs/run20.rst``), all run by make at eight threads:

- ``eco_route``: 5,953 nets without wires (new, or with pins that the patch changed), the wires taken off
  29,585 released nets within 3 um of a patch cell, and 34,727 released nets keeping theirs and giving way
  last; the router read the constraints and closed in two calls (353 s).
- ``eco_repair``: on extracted parasitics, four nets past the slew limit got a buffer after their driver
  and 15 scan inputs under 11 ps of hold at the fast corner got a buffer in front; the split nets were routed
  with the 7,579 released nets farther than 8.5 um from the patch giving way last. Flow figures after it:
  setup +31.0 ps at the slow corner, hold +11.0 ps at the fast one, no slew or load violation.

Report lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  electrical   13 of 13 items passed, 250 s
    PASS  slack        45 of 45 items passed, 259 s
    PASS  frozen       6 of 6 items passed, 352 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mcr: 30 passed; not applicable: antenna, levels, faults, record

Frozen figures: cells_added 4,643, cells_removed 2,303, cells_resized 0, cells_moved 0, nets_rerouted
25,940. The ECO check (``make eco-check``) counts 23,878 nets rerouted: 5,814 of the patch and 18,064
neighbours within 10 um of a patch cell, none farther. The two counts differ; the sign-off command's way of
counting was not looked into, and the ECO's own target is judged on the check's count.

Worst paths from the sign-off command's timing reports:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack
     - From
     - To
   * - func, SS, setup
     - +36.5 ps
     - ``u_config.u_core_registers.g_counter[4].count[1]``
     - ``g_counter[4].count[31]`` (the counter's carry, released logic)
   * - func and shift, SS, hold
     - +21.0 ps
     - ``branch_slice[1].u_branch.out_data[60]``
     - ``bank_slice[3].u_arbiter.due_before[7]`` (SI, a new register)
   * - func, FF, setup
     - +305.7 ps
     - ``eg7_credit[3]``
     - ``branch_slice[7].u_branch.credit_return[3]``
   * - func and shift, FF, hold
     - +10.4 ps
     - ``u_ingress.new_data[104]``
     - ``u_ingress.new_data[100]`` (SI, a scan neighbour)
   * - shift, SS, setup
     - +6,069.3 ps
     - ``rst_n``
     - ``u_config.u_core_registers.g_counter[4].count[21]``

Setup at the slow corner is release 1.0's +36.5 ps on the same released counter, whose wires this routing
left in place; the first release run's whole-block route had cost it 5.2 ps.

Own checks::

    PASS rerouted: 23878 rerouted nets, 5814 of the patch and 18064 neighbours within 10 um of a patch cell
    PASS moved: no released cell moved
    PASS scope: all 2303 removed and 0 resized cells lie in the released cones of the change
    views-check: every view agrees with the block
    PASS clock tree: slow corner, insertion 293.1 ps, skew 34.7 ps
    PASS clock tree: fast corner, insertion 195.8 ps, skew 37.2 ps
    hold-buffer area share: 3.90% (limit 10%), 4243 hold buffers of 353.1 um2 in 9064.0 um2 of standard cells
    SLVT cells share: 7.14% (limit 28%), 4663 SLVT cells of 65342 standard cells
    FAIL scan_enable_tree: net net10237 of the scan_en tree drives 33 pins
    scan-shift PASS: build/eco/flow/final.v, 16 chains, 8633 scan flops (15 on clk of 571 to 572, 1 on hclk of 54)
    reset-x PASS: build/eco/synth/mcr.v and build/eco/flow/final.v, unknown_control_bits_at_start 46 of 46
    idle-power PASS: idle 1.119 mW against busy 27.305 mW of standard cells, ratio 4.10% (limit 15%)

``make eco-check-fails`` on this layout saw the check fail on a copy of the final DEF with one released
cell moved one site, and on a copy with one wire moved of a released net more than 20 um from the patch
(``_011796_``).

A timing session on release 1.0's routed database (``make eco-hold-compare`` at commit 6bbe916, since
replaced by the ``eco_release_hold`` stage) timed the 15 padded scan inputs on release 1.0's routed database with the same
constraints and extraction: 10 had lost 0.01 to 0.26 ps of hold at the fast corner in the ECO before their
pads (``u_ingress.new_data[78]`` 0.26 ps, from 10.50 to 10.24), and 5 had not (changes of +0.01 to
+0.25 ps). The repair's threshold of 11 ps padded those 5 as well, so they are not paths that the ECO made
worse, against the ECO's rule of repairing touched paths only. Run 23 followed.

The scan enable fanout stays a miss of release 1.0's routed database that the ECO does not touch
(``signoff/pending``).

Other figures: power 141.9 mW on the busy window (macros 115.0 mW, an estimate on the abstract SRAM views),
IR drop VDD 1.48% and VSS 2.04%, 65,342 standard cells placed, 902,541 um of wire.

The layout picture of this run was replaced by run 23's (``run23_final.png``), which differs only by the
5 pads.
