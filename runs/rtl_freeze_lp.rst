RTL freeze of the low-power version
===================================

The RTL of ``mcr-lp`` is release 1.2's RTL (``rtl/`` with ``eco/rtl.patch``) with ``lp/rtl.patch`` over it, which
puts a clock gate in each macro wrapper, enables the gates from the bank's ``ram_enable`` and from the branch's
covers taken from registers, and holds a bank's write data at zero when it does not write. It is frozen as of
commit 0b2bb24, which narrowed the queue read gate's cover; neither ``rtl/``, ``eco/rtl.patch`` nor ``lp/rtl.patch``
has changed since. Freeze is declared at run 40 (commit 0b2bb24, ``runs/run40.rst``), where that RTL gave:

- ``SIGNOFF PASS mcr-lp`` in both modes, with every own check passing on the same layout, and ``power_mw`` of
  91.318 mW against the goal of 115 mW (release 1.2: 141.865 mW);
- placed timing at the slow corner of +40.2 ps with ideal clocks, and after routing +49.6 ps of setup at the slow
  corner and +13.0 ps of hold at the fast corner in sign-off; no failing endpoint in the census of the routed
  layout, the 26 leaf-gate enables at +261.4 ps at worst and the write bus into bank 9 through its select at
  +159.1 ps;
- every macro clock pin with a 28 to 30 ps edge at the slow corner and 15 to 16 ps at the fast corner, arriving at
  258 to 285 ps at the slow corner, clk insertion and skew of 291.5 and 52.8 ps at the slow corner and 198.8 and
  43.0 ps at the fast corner over flops and macro clock pins, and hold into the macros' inputs of +20.1 ps at the
  fast corner;
- the locked bench passing all 12 runs, with the gating assertion bound in and no miss, 100% of lines and 97.6%
  of branches covered, and 27 of 30 mutants caught over all modules and 16 of 20 in control logic. The survivors
  are 93, 94 and 100, which release 1.2's draw also left, and 11, 19, 29 and 102. Survivor 100 is caught by the
  counter case, and 11, 19, 29 and 102 by ``tb_quiet_gates`` or the gating assertion (``make cases-lp-mutants``);
  93 and 94 change no output;
- a head-flit latency of 7 cycles and 1,000 flits in 1,000 cycles under fanout 4, as in release 1.2.

The outline is release 1.2's and stays in the locked limits as such (die 270.972 x 180.630 um, 48,946 um2, at most
49,100 um2). All 1,456 signal pins take release 1.2's places from its committed abstract.

From here on, a change to the version's RTL needs a reason from a report, a review finding or a failing test, and
its commit message gives that reason. Closure, the hand-off views and the release of ``mcr-lp`` are a separate
piece of work.
