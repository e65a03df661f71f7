RTL freeze of the 48 KB derivative
==================================

The derivative's RTL is release 1.2's RTL (``rtl/`` with ``eco/rtl.patch``) with the one line of
``d48k/rtl.patch``, which sets the top's ``BANKS`` to 12. It is frozen as of commit 599a34f, which added that patch;
neither ``rtl/``, ``eco/rtl.patch`` nor ``d48k/rtl.patch`` has changed since. Freeze is declared at run 35 (commit
c021e77, ``runs/run35.rst``), the derivative's first full pass, where that RTL gave:

- placed timing at the slow corner of +5.1 ps before the tree, and after routing +40.7 ps of setup at the slow
  corner and +13.6 ps of hold at the fast corner in sign-off, ``SIGNOFF PASS mcr-48k`` in both modes once the
  run had written the derivative's row of the run record, and every own check passing;
- no failing endpoint in the census of the routed layout, the admission loop at +63.7 ps, and the read crossbar's
  farthest pairs (bank 11 to branches 0 and 4) at +178.4 and +253.2 ps, so no register on the crossbar and no
  RTL change was called for;
- every width that the bank count sets holding at 384 cells (cell numbers, free count and reserve compare,
  descriptors, ``FREE_CELLS``, reference counts and release decoders, the free map's search and list, crossbar
  and bank selects), read in the RTL;
- the locked bench passing all 12 runs, with 100% of lines and 97.6% of branches covered and 28 of 30 mutants
  caught over all modules and 17 of 20 in control logic. The survivors are release 1.2's (19, 28, 93, 94 and 100,
  where 28 is release 1.2's 27 under another number). Survivor 100 is caught by ``make counter-case-mutant``, and
  the reserve for VC 0, which no run reaches at 384 cells, is held by the monitor of ``make reserve-bound-48k``;
- a head-flit latency of 7 cycles and 1,000 flits in 1,000 cycles under fanout 4, as in release 1.2.

The outline that joins the derivative's limits at this freeze is the one of ``flow/d48k.tcl``, derived from the
first synthesis at 48% starting utilization:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 292.032 x 194.670 um (56,849.9 um2), aspect 1.5001
   * - Core
     - 287.712 x 190.350 um (54,766.0 um2), margins 2.16 um
   * - Starting utilization
     - 47.95% (26,260.9 um2 of cells with scan twins and macros)

From here on, a change to the derivative's RTL needs a reason from a report, a review finding or a failing test,
and its commit message gives that reason. Closure and the release of the derivative are a separate piece of work.
