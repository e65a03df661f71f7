Run 20: sign-off of the release 1.1 ECO routed around the released wiring
=========================================================================

``make signoff SIGNOFF_FLAGS=--record`` in the project's own folder at commit e9af57a: the ECO's routing
of trial 16 and the slew repair of trial 23 (``runs/eco_trials.rst``), run by make at eight threads. The
routing stage took the wires off the 29,585 released nets within 3 um of a patch cell, kept those of the
other 34,727, which gave way last, and closed in 348 s over two calls; the repair stage buffered four nets
past the slew limit. The figures that this run recorded were written again by run 21.

Report lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 3 s
    PASS  electrical   13 of 13 items passed, 206 s
    PASS  slack        45 of 45 items passed, 211 s
    PASS  frozen       6 of 6 items passed, 295 s
    PASS  lvs          7 of 7 items passed, 390 s
    PASS  drc          3 of 3 items passed, 768 s
    PASS  ir           2 of 2 items passed, 810 s
    PASS  routing      6 of 6 items passed, 812 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mcr: 30 passed; not applicable: antenna, levels, faults, record

Frozen figures: cells_added 4,628, cells_removed 2,303, cells_resized 0, cells_moved 0, nets_rerouted
25,913. The ECO check passed: 23,851 nets rerouted (5,784 of the patch, 18,067 neighbours within 10 um of
a patch cell, none farther). Own checks: all passed but the scan enable fanout, which stays listed.

Figures: setup +36.5 ps (func, SS), hold +9.97 ps (func and shift, FF), power 141.9 mW, IR drop 2.04%.

What it decided: the hold figure at the fast corner, 9.969 ps on the scan link into
``u_ingress.new_data[78]`` (SI), is under the 10 ps that the block keeps for the tile (integration notes,
Timing), although the flow's own extraction read 10.19 ps on the same path. Neither the link's net nor its
clock leaf was rerouted; the path moved by fractions of a ps with the wires and clock loads around it
(release 1.0's sign-off read 10.03 ps). Sign-off read up to 0.43 ps less than the flow on the five worst
hold endpoints. The repair stage now also puts a buffer in front of every endpoint under 11 ps of hold at
the fast corner in the flow's extraction (15 scan inputs), and fails when the fast corner's hold is under
10 ps after repair. Run 21 is the sign-off of that layout.
