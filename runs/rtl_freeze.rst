RTL freeze
==========

The RTL is frozen as of commit 76ccd62 ("Start each bank's round-robin at a read that lost, ending a read
livelock"), the last commit that changed ``rtl/`` or ``models/``. Freeze was declared at the sign-off run
of layout run 15, where the frozen RTL gave 100% line and 97.6% branch coverage, 26 of 30 mutants caught
(17 of 20 in control logic), and ``SIGNOFF PASS``. Coverage and mutants run in CI.

From here on, a change to ``rtl/`` needs a reason from a report, a review finding or a failing test, and
its commit message gives that reason.
