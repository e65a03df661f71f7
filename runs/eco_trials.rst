Release 1.1 ECO trials
======================

The bank arbiter change of release 1.1 was put into the release 1.0 routed
database by the ECO stages (``flow/eco_function.tcl``, ``eco_shift.tcl``,
``eco_route.tcl``, ``eco_repair.tcl``, ``eco_final.tcl``). Each trial below started from the same
database, rebuilt by make from release 1.0's committed files, whose DEF has
the sha256 held in ``eco/release-1.0.sha256``. The figures are the stages'
own: slack at global routing with estimated parasitics at the slow corner,
and the router's violation count. These were trials on the way; the run that
counts is the release run (``runs/release-1.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Trial
     - What was run
     - What stopped it
     - Cause and fix
   * - 1
     - Patch cones copied from the patched netlist; each new cell started at
       the mean place of everything it connects to, repeated 20 times.
     - Global routing stopped (GRT-0232): 343% of capacity near
       (172, 121) um. Setup before repair -1,538 ps.
     - The mean over shared nets, the core reset above all, drew every
       bank's new logic into one spot: 1,068 cells in one 10 um square.
       Each new cell now starts at the mean place of the endpoints that it
       feeds, so a bank's logic gathers beside that bank.
   * - 2
     - Homes by endpoint; setup and hold repair with the released cells
       marked do-not-touch in the database.
     - Setup -3,267 ps after repair, TNS -13,127 ns; 37,369 routing
       violations.
     - Repair resized 5,478 cells and rebuilt 1,110 cones, released ones and
       the clock tree included: the database flag did not hold the timer's
       repair. The released cells are now held with ``set_dont_touch``.
       The shift-mode hold repair also moved into a session of its own,
       since constraints read in one session add up.
   * - 3
     - Released cells held; patch cones also reusing released logic where
       the two netlists shared it.
     - Setup -933 ps before repair and -108 ps after; 335 routing
       violations after 844 s.
     - The reused nets stood where the released netlist happened to have
       them, up to 125 um from the bank, behind single inverters. The cones
       are now copied whole down to registers, and leaves join the nearest
       copy of a register output behind buffers or inverter pairs. The
       remaining misses were the ``lost`` registers of the first version of
       the change (design review, finding 14), whose cone ran through the
       round-robin and the row compare.
   * - 4
     - First version of the change, new cells with a free site on either
       side.
     - Setup -7 ps after repair at global routing; 115 routing violations
       in the arbiter band (y 110 to 135 um) on V4 to V6.
     - The RTL was revised after the design review: the group is formed a
       cycle later from registers, and the worst paths moved off the
       arbiter.
   * - 5
     - Revised change.
     - Setup +24.4 ps at global routing after repair. Routing closed with
       no violation, but the final check found 299 released cells moved by
       a few sites.
     - Repair placed its buffers with the released cells free to give way.
       The released cells are now locked from the start of repair to the
       end of legalization, and each stage stops when any released cell
       stands elsewhere.
   * - 6
     - Revised change, released cells locked through repair.
     - No released cell moved. Routing ended with 310 violations, most over
       ``bank_slice[4].u_ram.u_macro`` (shorts and end-of-line spacing on
       M5 to M7), and taking the wires off the named nets to route them
       again raised the count to 13,844.
     - The router is now called again on the wires it left, which it
       continues from, rather than on nets stripped of their wires.
   * - 7
     - Revised change; after the first call, one round taking the wires off
       every signal net within 5 um of a violation, then the router again.
     - Stopped by hand 5 minutes into the first call, when trial 8 had
       closed, so that the session's time went to the sign-off runs. Not
       judged.
     - None.
   * - 8
     - Revised change; every signal wire taken off and the whole block
       routed again from the ECO's global routes, every cell in place
       (7 threads, on trial 6's database).
     - Closed: no violation after about five minutes. Extracted timing of
       the flow: setup +13.2 ps at the slow corner, hold +10.3 ps at the
       fast one. The ECO check found 33,020 nets rerouted, 907 of them
       neither patch nets nor within 10 um of a patch cell.
     - Taken as the ECO's routing stage of the first release run (commit
       9816cf3), which missed the target that only the patch's nets and
       their neighbours are rerouted. Replaced after trials 9 to 23.

Trials 9 to 14 asked whether the routing could be kept to the patch and its
neighbours after all. Each started from trial 8's ``eco_shift`` database
(the same database as the release run's), took the wires off the nets named
below and called the router once at eight threads (seven for trials 11 and
14), with a variant of the routing stage run by hand; the ECO check
(``scripts/eco_check.py``) then compared the routed DEF with release 1.0's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Trial
     - What was run
     - What stopped it
     - Cause and fix
   * - 9
     - Wires off the nets of new cells and of every net whose pins come
       within 8 um of a new or removed cell (54,388 nets); 9,924 released
       nets kept their wires.
     - Closed, no violation, in about five minutes. The check found 41
       released nets rerouted farther than 10 um from any patch cell.
     - The 41 were short nets that had kept their wires: the router moved
       them by a track or a way into a pin to make room for the nets beside
       them. Marking the kept nets do-not-touch in the database changed
       nothing (the same run, the same 41).
   * - 10
     - As trial 9 with 3 um (29,585 nets off, 34,727 kept).
     - Closed, no violation. 26 far nets, all 10 to 25 um from a patch
       cell.
     - Same cause as trial 9.
   * - 11
     - As trial 10, the kept nets' wiring marked fixed.
     - 2,225 violations when the router stopped after four minutes, from
       63,497 after its first pass.
     - Fixed wiring is an obstacle without a net to the router, so it
       shorted against its own pins. Dropped.
   * - 12
     - As trial 10, every kept net named to the router as routed first and
       giving way last.
     - Closed, no violation, in about five minutes; 24,029 nets rerouted,
       none farther than 10 um from a patch cell (5,776 of the patch,
       18,253 neighbours).
     - Taken as the ECO's routing stage (``flow/eco_route.tcl``), with the
       nets whose pins the patch changed listed by ``eco_function``.
   * - 13
     - As trial 12 with 0 um: only nets that reach a new cell or whose pins'
       box holds one (9,656 nets off).
     - 261 violations after seven minutes, falling no further; stopped by
       hand.
     - Too little room beside the new cells; the violations stood where
       trial 6's had.
   * - 14
     - As trial 12 with 1 um (16,212 nets off).
     - The router stopped with 301 violations after 403 s.
     - As trial 13. The stage keeps 3 um.

Trials 15 to 19 ran the routing stage as it stood in the working tree at
each step, by make (eight threads), followed by ``eco_final`` and its timing
on extracted parasitics at the slow corner. Trials 20 to 23 ran variants of
the stages by hand on copies of the databases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Trial
     - What was run
     - What stopped it
     - Cause and fix
   * - 15
     - Trial 12's routing as a stage: 5,953 nets without wires (new, or
       whose pins the patch changed), 29,585 neighbours within 3 um off,
       34,727 released nets kept and giving way last.
     - Closed in 167 s. Setup -10.7 ps at the slow corner on
       ``bank_slice[0].u_arbiter.grant[7]`` to
       ``branch_slice[7].u_branch.current_bank[3]``, and 7 slew violations
       (worst 412 ps against 320 ps).
     - The stage routed without constraints, so the router did not weigh
       slack or the slew limit. It now reads the constraints, as release
       1.0's routing stage does.
   * - 16
     - Trial 15 with the constraints read.
     - Closed in 348 s (two calls). Setup +30.8 ps, hold +10.2 ps at the
       fast corner; 8 slew violations left (worst 346 ps).
     - All eight pins sit on four released neighbours in the arbiter band
       (y 116 to 134 um) that the router took round the kept wires:
       ``net1873`` went from 26.1 to 95.0 um, ``_025003_`` from 19.5 to
       84.9 um. Of 18,063 rerouted neighbours, 154 grew by over 10 um. Their
       global routes were unchanged, so the detours came from the
       detailed router's repair.
   * - 17
     - Trial 16 with the router asked to hold each of the 12,377 neighbours
       of 10 um or more within 1.2 times its length and 5 um.
     - The same detours and the same timing as trial 16 (``net1873`` again
       95.0 um).
     - The length bound was not kept where the router repaired violations.
       Dropped.
   * - 18
     - Trial 16, then the 15 neighbours that had grown beyond 1.5 times
       their released length and 10 um lost their wires again and were
       routed ahead of all but the kept nets.
     - Closed in 402 s; all 15 back within the bound, but setup -54.7 ps
       and 16 slew violations (worst 511 ps, ``net2971`` from 44.0 to
       148.4 um).
     - The nets that gave way took the detours instead: the band has too
       little room once every released net beyond 3 um holds its wires.
       Dropped; the kept nets near the patch were given room instead
       (trial 19).
   * - 19
     - Trial 16, with the 26,093 released nets whose pins lie 3 to 8.5 um
       from the patch keeping their wires but free to give way; only the
       8,634 beyond 8.5 um gave way last.
     - 42 violations after four calls (387 s), shorts and end-of-line
       spacing on M6 along bank edges at x 125, 131.5, 165 and 171.6 um,
       y 110 to 131 um.
     - The free nets filled the band as the kept ones had. Dropped.
   * - 20
     - As trial 19, with the wires off every net within 8 um (54,388 nets),
       seven threads.
     - 58 violations after four calls, in the same places.
     - Dropped.
   * - 21
     - As trial 20 without the free nets (9,924 kept, giving way last).
     - 49 violations after 15 minutes; stopped by hand once trial 23 had
       closed.
     - Not judged.
   * - 22
     - On trial 17's routed database (trial 16's routing, four nets past
       the slew limit): the router's own repair on extracted parasitics,
       released cells held, the nets beyond 8.5 um from the patch giving
       way last.
     - It found the five drivers but added nothing: the drivers are
       released cells, held against sizing, and it did not buffer their
       nets. 8 pins still past the limit.
     - Each such net now gets a buffer by name (trial 23).
   * - 23
     - On the same database: a buffer (``BUFx4f``) right after the driver
       of each net past a slew or load limit, placed in the free site
       nearest the driver with every released cell locked; the split nets
       routed with the released nets beyond 8.5 um giving way last.
     - Closed: 4 buffers, no routing violation, no net past a limit;
       setup +31.0 ps at the slow corner, hold +10.2 ps at the fast one.
       The ECO check passed: 23,853 nets rerouted, none farther than
       10 um from a patch cell.
     - Taken as the ECO's repair stage (``flow/eco_repair.tcl``), after
       the routing of trial 16 (``flow/eco_route.tcl``).

The sign-off of trials 16 and 23 together (run 20, ``runs/run20.rst``)
passed, but read 9.97 ps of hold at the fast corner on a released scan link,
under the 10 ps that the block keeps for the tile; the repair stage since
pads every endpoint under 11 ps there whose hold the ECO made worse than
release 1.0 (10 scan inputs; run 21 had padded all 15 under 11 ps), and
repeats until no net is past a slew or load limit. Run 23 signed that
layout off.

The released placement stands in every trial: no released cell moved in
trials 6 to 8, and the removed cells all lie in the released fan-in cones of
the endpoints that the change names (``make eco-check``).
