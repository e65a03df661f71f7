RTL freeze of the 1.2 GHz grade
===============================

The grade's RTL is frozen as of commit 3a68aa7 ("Grade RTL, census class event_counters: ..."), the last commit
that changed ``grade/rtl``. Freeze was declared at run 31 (commit bdf479b), where that RTL, unchanged since the
first full pass (run 29), gave ``SIGNOFF PASS mcr-1200`` at 833 ps in both modes and every own check passed
(``runs/run31.rst``):

- setup +43.4 ps at the slow corner and hold +13.2 ps at the fast corner, with no endpoint of the census failing;
- the admission decision still a single-cycle loop, at +120.9 ps on the routed layout;
- 99.6% of lines and 97.4% of branches covered, 86.7% of the drawn mutants caught (90.0% in control logic) by the
  locked bench at 0.833 ns. Of the six survivors, one is caught by the directed case
  ``tests/cases/tb_store_refill.sv``, and five are listed in ``tests/cases/README.rst`` as unreachable from the ports;
- head-flit latency of 7 cycles and a fanout-4 rate of 1,000 flits in 1,000 cycles, as in release 1.2;
- the directed case of three readers on one bank passing, and the bound on a read's wait proved again on the
  grade's arbiter and branch (``make arbiter-bound-1200``, 9 of 9 jobs as expected).

Runs 29 to 31 changed only the layout flow's scripts and the grade's settings, each for a cause found in a
report. The three RTL changes and the census class that each answers are in the commits c2fd6dc, a84d69b and
3a68aa7, and ``make rtl-diff-1200`` shows the difference from release 1.2's RTL by unit.

From here on, a change to ``grade/rtl`` needs a reason from a report, a review finding or a failing test, and its
commit message gives that reason. Closure and the release of the grade are a separate piece of work.
