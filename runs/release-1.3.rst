Releases 1.3, 2.1 and 3.1: the port mends
=========================================

Releases 1.3 (``mcr``), 2.1 (the 1.2 GHz grade, ``mcr-1200``) and 3.1 (the 48 KB derivative, ``mcr-48k``) take the
two port mends of commit 163c8a3 into each product as a new layout. Their figures were recorded by runs 42, 43 and
44 (``runs/run42.rst``), and release 3.1's again by run 47 on run 44's layout, once the locked bench's rounds of
readers in one bank placed their heads for the bank count (``runs/run47.rst``).

Release run 48
--------------

A fresh clone of commit 3516afe in a folder of its own, with an empty build folder and an empty ``HOME``, ran::

    make signoff

It took 67 minutes and exited 0 with ``signoff: all three products passed the sign-off command and every own
check``. Each product rebuilt its layout from synthesis to the same final DEF as before, and the sign-off command's
record check held every main figure to runs 42, 43 and 47 (22 of 22 items each):

.. list-table::
   :header-rows: 1

   * - Product
     - Final DEF (sha256)
     - Sign-off
     - Coverage, lines / branches
     - Mutants, all / control
   * - Release 1.3
     - f06bfd71..., as run 42
     - ``SIGNOFF PASS mcr``, 29 passed
     - 100% / 97.6%
     - 28 of 30 / 17 of 20
   * - Release 2.1
     - 7f1fdd46..., as run 43
     - ``SIGNOFF PASS mcr-1200``, 28 passed
     - 99.6% / 97.4%
     - 26 of 30 / 18 of 20
   * - Release 3.1
     - 2016d9c2..., as runs 44 and 47
     - ``SIGNOFF PASS mcr-48k``, 28 passed
     - 100% / 97.6%
     - 28 of 30 / 17 of 20

Every own check passed on each product. The clone did not lie beside the folder of locked limits, so the lock check
was not applicable there; ``signoff lock`` in the project's own checkout passed at the same commit.

In the same clone, ``make signoff SIGNOFF_FLAGS=--release`` then judged the three layouts under the release bars,
with which an open item fails. No layout stage ran again. It took 55 minutes and exited 0: ``SIGNOFF PASS mcr``
(29 passed), ``SIGNOFF PASS mcr-1200`` (28 passed) and ``SIGNOFF PASS mcr-48k`` (28 passed), each report marked as
a release run, with the record check at 22 of 22 items, the same coverage and mutant figures, and every own check
passing again.

CI ran on a fresh clone of the same commit with an empty ``HOME``: 19 steps passed in 27 minutes 23 seconds.

Release run 46
--------------

A fresh clone of commit 2f4dcc1 in a folder of its own, with an empty build folder and an empty ``HOME``, ran::

    make signoff

This is run 46. It took 68.9 minutes and signed off the three products one after another. Each rebuilt its
layout from synthesis to the same final DEF as its recording run, and the sign-off command's record check held
every main figure to runs 42 to 44 (22 of 22 items each):

.. list-table::
   :header-rows: 1

   * - Product
     - Final DEF (sha256)
     - Sign-off
     - Own checks
   * - Release 1.3
     - f06bfd71..., as run 42
     - ``SIGNOFF PASS mcr``, 29 passed
     - all passed
   * - Release 2.1
     - 7f1fdd46..., as run 43
     - ``SIGNOFF PASS mcr-1200``, 28 passed
     - all passed
   * - Release 3.1
     - 2016d9c2..., as run 44
     - ``SIGNOFF OPEN mcr-48k``, 24 passed, open: bench, coverage, mutants, gatesim
     - all passed

The target ended ``signoff: failed: signoff-48k`` with ``signoff-48k: failed: sign-off-not-PASS``, since a
product's sign-off target fails unless its report gives ``SIGNOFF PASS``. The derivative's open items are the four
of the locked bench's ``write_vs_read`` run on the pending list (release notes, Releases 1.3, 2.1 and 3.1).

The clone did not lie beside the folder of locked limits, so the lock check was not applicable there; ``signoff
lock`` in the project's own checkout passed at the same commit. ``SIGNOFF_FLAGS=--release`` was not used, because
the release bars allow nothing open and the derivative has open items. CI ran on a fresh clone of commit cf52003
with an empty ``HOME``: 19 steps passed in 30 minutes 31 seconds. The commits between cf52003 and 2f4dcc1 change
documents, records and the derivative's committed timing models only.
