Egress rate of a branch reading stored packets
==============================================

The requirements ask one flit per branch per cycle out, given credits. We
measured how close each product comes with ``make egress-rate-full`` at
commit 68a0f91, which runs ``tests/cases/tb_egress_rate.sv`` for seeds 1 to
40 on the RTL of release 1.3, the 1.2 GHz grade, the 48 KB derivative and
mcr-lp (the page Directed cases, section Egress rate, describes the drains).
One branch reads stored packets with all its credits in hand while a write
stream that no branch reads passes through the banks, and nothing else is
read. Each drain is counted from its first flit to its last. Every seed
makes three drains of each kind, so each product has 120 drains a kind.

.. list-table::
   :header-rows: 1

   * - Product
     - Kind
     - Drains short of one flit a cycle
     - Most cycles lost in one drain
     - Worst drain
   * - Release 1.3, grade, mcr-lp
     - a, 48 eight-flit packets on one VC (384 flits)
     - 11 of 120
     - 2
     - 384 flits in 386 cycles (0.994)
   * - Release 1.3, grade, mcr-lp
     - b, 16 one-flit packets on each of three VCs (48 flits)
     - 23 of 120
     - 6
     - 48 flits in 54 cycles (0.889)
   * - Release 1.3, grade, mcr-lp
     - c64, 16 one-flit packets on each of four VCs (64 flits)
     - 46 of 120
     - 6
     - 64 flits in 70 cycles (0.914)
   * - Release 1.3, grade, mcr-lp
     - c16, 16 one-flit packets on one VC
     - 0 of 120
     - 0
     - 16 flits in 16 cycles
   * - Derivative
     - a
     - 6 of 120
     - 2
     - 384 flits in 386 cycles (0.994)
   * - Derivative
     - b
     - 13 of 120
     - 4
     - 48 flits in 52 cycles (0.923)
   * - Derivative
     - c64
     - 30 of 120
     - 4
     - 64 flits in 68 cycles (0.941)
   * - Derivative
     - c16
     - 0 of 120
     - 0
     - 16 flits in 16 cycles

Release 1.3, the grade and mcr-lp lose the same cycles in every drain, since
their bank arbitration and branch logic act alike cycle by cycle. The
derivative's 12 banks spread the same packets differently and meet fewer
held writes.

Every lost cycle comes from a held write. The bank arbiter holds a write
that lost to a read and gives it the bank ahead of the next read, and that
read comes back two cycles later (design specification, Bank arbitration and
the held write). Lost cycles therefore come in pairs, and a drain loses two
for each held write that meets one of its reads. With no write stream the
c64 drains took 64 cycles, and no drain of kind c16 lost a cycle, so the
descriptor path keeps one start a cycle once the store read mend is in.

The interface specification (Egress links) now promises 0.95 flits a cycle
over every drain of 384 flits or more, which ``make egress-rate`` judges on
the same 40 seeds: every product passes, at 0.994 at worst. Shorter drains
fall further below one flit a cycle, and the requirement is not met on any
product. It stays a miss in the README's table of targets and an open point
of every product in the release notes.

Not measured: drains while another branch reads the same banks, which the
interface does not cover, and drains of stored packets of mixed lengths.
