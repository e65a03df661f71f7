Releases 1.3, 2.1 and 3.1: the port mends
=========================================

Releases 1.3 (``mcr``), 2.1 (the 1.2 GHz grade, ``mcr-1200``) and 3.1 (the 48 KB derivative, ``mcr-48k``) take the
two port mends of commit 163c8a3 into each product as a new layout. Their figures were recorded by runs 42, 43 and
44 (``runs/run42.rst``).

Release run
-----------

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
