Run 23: sign-off of the release 1.1 ECO, with the figures recorded
=================================================================

``make signoff SIGNOFF_FLAGS=--record`` in the project's own folder at commit 4119af2 (the record that it
wrote is commit f2897b5). It rebuilt nothing of release 1.0 (its stages' inputs were unchanged), ran the ECO
stages that had changed, the whole sign-off command with ``signoff/mcr_eco.toml`` and then the own checks.
The ECO's routing is that of trial 16 and its repair that of trial 23, with the hold pads that run 20 called
for, placed only where the ECO made hold worse than release 1.0 (``runs/eco_trials.rst``,
``runs/run20.rst``, ``runs/run21.rst``), all run by make at eight threads:

- ``eco_route``: 5,953 nets without wires (new, or with pins that the patch changed), the wires taken off
  29,585 released nets within 3 um of a patch cell, and 34,727 released nets keeping theirs and giving way
  last; the router read the constraints and closed in two calls (353 s).
- ``eco_release_hold``: release 1.0's routed database, timed with the same constraints and extraction, has
  148 endpoints under 12 ps of hold at the fast corner; their slacks go to the repair stage.
- ``eco_repair``: on extracted parasitics, four nets past the slew limit got a buffer after their driver.
  Of the 15 endpoints under 11 ps of hold at the fast corner, the 10 whose hold the ECO had made worse than
  release 1.0 (by 0.01 to 0.26 ps; ``u_ingress.new_data[78]`` from 10.50 to 10.24 ps) got a buffer in front;
  the 5 that had not lost hold were left as they are. The split nets were routed with the 7,799 released
  nets farther than 8.5 um from the patch giving way last. That round left one more neighbour past the
  slew limit (``net2679``), which a second round buffered. Flow figures after it: setup +31.0 ps at the
  slow corner, hold +10.3 ps at the fast one, no slew or load violation (43 s).

Report lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  electrical   13 of 13 items passed, 224 s
    PASS  slack        45 of 45 items passed, 232 s
    PASS  frozen       6 of 6 items passed, 334 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mcr: 30 passed; not applicable: antenna, levels, faults, record

Frozen figures: cells_added 4,639, cells_removed 2,303, cells_resized 0, cells_moved 0, nets_rerouted
25,932. The ECO check (``make eco-check``) counts 23,870 nets rerouted: 5,806 of the patch and 18,064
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
     - +6,072.8 ps
     - ``rst_n``
     - ``u_config.u_core_registers.g_counter[4].count[21]``

Setup at the slow corner is release 1.0's +36.5 ps on the same released counter, whose wires this routing
left in place; the first release run's whole-block route had cost it 5.2 ps.

Own checks::

    PASS rerouted: 23870 rerouted nets, 5806 of the patch and 18064 neighbours within 10 um of a patch cell
    PASS moved: no released cell moved
    PASS scope: all 2303 removed and 0 resized cells lie in the released cones of the change
    views-check: every view agrees with the block
    PASS clock tree: slow corner, insertion 293.1 ps, skew 34.7 ps
    PASS clock tree: fast corner, insertion 195.8 ps, skew 37.2 ps
    hold-buffer area share: 3.89% (limit 10%), 4238 hold buffers of 352.7 um2 in 9063.7 um2 of standard cells
    SLVT cells share: 7.14% (limit 28%), 4663 SLVT cells of 65338 standard cells
    FAIL scan_enable_tree: net net10237 of the scan_en tree drives 33 pins
    scan-shift PASS: build/eco/flow/final.v, 16 chains, 8633 scan flops (15 on clk of 571 to 572, 1 on hclk of 54)
    reset-x PASS: build/eco/synth/mcr.v and build/eco/flow/final.v, unknown_control_bits_at_start 46 of 46
    idle-power PASS: idle 1.119 mW against busy 27.310 mW of standard cells, ratio 4.10% (limit 15%)

``make eco-check-fails`` on this layout saw the check fail on a copy of the final DEF with one released
cell moved one site, and on a copy with one wire moved of a released net more than 20 um from the patch.

The scan enable fanout stays a miss of release 1.0's routed database that the ECO does not touch
(``signoff/pending``).

Other figures: power 141.9 mW on the busy window (macros 115.0 mW, an estimate on the abstract SRAM views),
IR drop VDD 1.48% and VSS 2.04%, 65,338 standard cells placed, 902,651 um of wire.

.. image:: run23_final.png
