Release 1.1 ECO trials
======================

The bank arbiter change of release 1.1 was put into the release 1.0 routed
database by the ECO stages (``flow/eco_function.tcl``, ``eco_shift.tcl``,
``eco_route.tcl``, ``eco_final.tcl``). Each trial below started from the same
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
     - Taken as the ECO's routing stage (``flow/eco_route.tcl``). The
       target that only the patch's nets and their neighbours are rerouted
       is missed and stays listed as open.

The released placement stands in every trial: no released cell moved in
trials 6 to 8, and the removed cells all lie in the released fan-in cones of
the endpoints that the change names (``make eco-check``).
