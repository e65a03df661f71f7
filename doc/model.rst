Protocol models
===============

The buffer's cell ownership and the link credits are checked with two small
Murphi models before and while the RTL is written. ``model/ownership.m``
treats every unit as a receiver of messages that may arrive in any order.
``model/pipeline.m`` steps the admission loop, the ingress stages, the branch
queues and the reclaimer one clock cycle at a time. Both are checked by rumur
(Debian package ``rumur``) with ``make model``, which builds each model into
``build/model/`` and fails unless rumur ends with ``No error found``.
Deadlock detection is on in both. ``make model-faults`` checks nine broken
variants, each made from a model by a ``sed`` in ``model/model.mk``, and
fails unless rumur rejects each one with the expected error. Neither target
runs in CI.

Message model
-------------

Each of the following is one rule. A unit asserts that each message it takes
is one that it expects in its present state, so a message that comes at the
wrong time is an error and is not ignored.

.. list-table::
   :header-rows: 1

   * - Message
     - What it does
   * - Credit grant
     - Admission gives the upstream one credit for a VC, under the cap, the
       reserve rule and the queue limit.
   * - Head arrival
     - Ingress takes a free cell, sets its count to the mask's population
       plus one and queues a descriptor in every named branch.
   * - Flit arrival
     - A body flit's write is requested.
   * - Write retirement
     - A requested write reaches the bank. Writes retire in any order.
   * - Ingress release
     - Sent once every flit of the packet has retired.
   * - Packet start
     - A branch takes the oldest descriptor of a VC whose downstream is
       ready.
   * - Flit read
     - A branch reads its next flit. After the last one it sends a release.
   * - Branch release
     - The reclaimer lowers the count.
   * - Cell free
     - At count zero the cell goes back to the free map and its VC stops
       holding it.

The upstream sends packets of one or two flits with any mask, mask 0
included. The initial state picks whether VC 1 is stalled at every branch for
the whole run. VC 0, the escape VC, is never stalled. Egress credits are
reduced to this choice, so a branch can always start a VC 0 packet and never
a stalled VC 1 packet.

Cycle model
-----------

One rule is one clock cycle. Its parameters are the upstream's flit, the
branches' picks and the admission grant. Every register takes its next value
from the values of the cycle before.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - t
     - Admission compares the cap, the queue counts it has seen and the
       reserve rule against its registers and grants at most one credit.
       The free count takes the grant and every free of the cycle.
   * - t + 1
     - The credit pulse reaches the upstream.
   * - n
     - The ingress register captures a flit.
   * - n + 1
     - A head takes a free cell and the reclaimer sets its count.
   * - n + 2
     - The flit is written. The descriptors of a head enter the branch
       queues and are counted by admission. The VC's outstanding credit
       ends. A tail sends the ingress release.
   * - any
     - A branch loads its head register from a queue read issued in the
       cycle before, starts a packet from a head register or reads one flit,
       and issues a queue read when its head register is empty. Pops reach
       admission and releases reach the reclaimer one cycle later.

Each branch keeps, per VC, a head register, the queue in its register file
and one read in flight. A descriptor goes straight into the head register
when all three are empty. Otherwise it is written to the queue.

Sizes and results
-----------------

.. list-table::
   :header-rows: 1

   * - Model
     - VCs
     - Branches
     - Cells
     - Flits per packet
     - Queue limit
     - Cap
     - States
     - Time
   * - Message
     - 2
     - 2
     - 3
     - 1 or 2
     - 2
     - 2
     - 2,123,576
     - 117 s
   * - Cycle
     - 2
     - 2
     - 4
     - 1
     - 2
     - 2
     - 383,478
     - 28 s

The times are from ``make model`` with the verifier built for four threads on
the 15-core build machine. The message model spends about half of its time on
the liveness properties.

The sizes differ because no single small size lets every limit bind.
At 3 cells a VC can hold at most 2 cells, because the reserve keeps the third
for the other VC. A queue limit of 2 and a cap of 2 then never stop a credit
that the pool would allow. At 4 cells the queue limit stops VC 1 at 3 cells
before the reserve is needed. So the message model, at 3 cells, exercises
the reserve rule, and the cycle model, at 4 cells, exercises the queue
limit, the cap and the timing of the descriptor counts. Two-flit packets at 4
cells passed 4.4 million states without finishing in 5 minutes, so the cycle
model uses one-flit packets only.

What the models check
---------------------

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Cycle model
   * - A cell's count equals the descriptors, head registers, reads in
       flight, branches reading it and releases in flight, plus one while
       ingress holds it
     - invariant
     - invariant
   * - No cell is freed while it is referenced or while one of its writes
       has not retired, and no free cell is referenced
     - assertion and invariant
     - assertion and invariant
   * - The free count is the free cells less the credits out, and each VC
       holds its credits and its cells (no cell is lost)
     - invariant
     - invariant
   * - Every VC that holds no cell finds a free one
     - invariant
     - invariant
   * - A branch reads only retired flits of its own packet's cell
     - assertion
     - assertion
   * - Packets of one VC start on a branch in the order their heads took
       cells
     - FIFO by construction
     - assertion
   * - No descriptor queue overflows, and no head register is overwritten
     - assertion
     - assertion
   * - From every state a branch can again send a VC 0 packet
     - liveness
     - see below
   * - From every state with nothing stalled, every cell can be freed
     - liveness
     - see below
   * - No state without a successor
     - deadlock detection
     - deadlock detection, which cannot fail here because an idle cycle is
       always possible

Both models reach a state where VC 1 is stalled at every branch, holds every
cell but one, and VC 0 holds none. rumur reports this cover property as hit
(1,037 times in the message model and 52 times in the cycle model). Liveness
in the cycle model did not finish within 5 minutes at these sizes, even with
one property. Instead the cycle model checks as an invariant that the pool
never refuses VC 0 a credit while VC 0 holds no cell. Its cap and its own
queues are the only other conditions on a VC 0 credit.

Rules for the specification
---------------------------

Writing the models required the following decisions. Each rule below is one
that the models pass with. Where a broken variant breaks the rule, its name
is given.

#. A VC holds a cell from the cycle its credit is granted until the cell is
   freed, not only until its head arrives. The reclaimer therefore keeps the
   VC of every cell in use and returns the cell to that VC's count when it
   frees it (``held-by-credits``).
#. A credit may be granted only if, after the grant, every other VC that
   holds no cell still finds a free cell (``reserve-off``).
#. A credit counts against its VC's cap and against the VC's queue in every
   branch from the cycle it is granted until the cycle its head's
   descriptors are counted in the queues. Taking the cell at the head ends
   nothing (``early-credit-return``).
#. A branch's descriptor slot is freed when the branch takes the descriptor
   from its head register to start the packet. Admission sees the free slot
   one cycle later.
#. In each cycle the free count is lowered by the grant and raised by every
   cell freed in that cycle. More than one cell can be freed in one cycle
   (``one-free-per-cycle``).
#. Every release of a cycle counts, several on one cell included
   (``merged-releases``).
#. A head sets its cell's count to the mask's population plus one
   (``no-ingress-reference``). Ingress drops its reference once every flit of
   the packet has been written. The retirement of the tail's own write is
   not enough, because an earlier write may still be held
   (``tail-release``).
#. A branch may read flit ``f`` only when the writes of flits 0 to ``f``
   have all retired. The written count that ingress gives the branches is
   therefore the length of the retired prefix, not the number of requests
   (``early-read``).
#. A branch releases a cell when the read of its last flit is granted.
   The release reaches the reclaimer one cycle later.
#. A descriptor goes straight into a VC's head register only when the head
   register, the register-file queue and the read in flight for that VC are
   all empty. Data of a queue read always lands in an empty head register
   (``bypass-past-read``).
#. A cell freed in a cycle is counted by admission from the next cycle. It
   is not handed to a head in the cycle it is freed.

Counterexamples
---------------

The models as written pass. Each counterexample below comes from a broken
variant, that is, from a choice that we had to make and that the model then
rejected. ``make model-faults`` checks all of them. Counts are from our own
runs.

.. list-table::
   :header-rows: 1

   * - Variant
     - rumur reports
     - What the trace shows
   * - ``reserve-off`` (message)
     - deadlock, 1,361,951 states, 30 s
     - With VC 1 stalled everywhere, three VC 1 packets to branch 0, branch
       1 and branch 0 take all three cells. VC 0 never gets a credit again.
   * - ``held-by-credits`` (message)
     - invariant "every VC that holds nothing finds a cell", 76 states
     - A VC stops holding its cells when their heads arrive. After one
       queued packet and one mask-0 packet on VC 0, both VCs count as empty
       with one cell left, so neither can take it. At larger sizes this is a
       deadlock of the escape VC.
   * - ``early-credit-return`` (cycle)
     - assertion "descriptor queue overflow", 398,887 states, 28 s
     - VC 1 is stalled and sends two heads to branch 1. The first head's
       credit ends when it takes its cell, one cycle before its descriptor
       is counted. Admission grants a third credit in that cycle and the
       third descriptor overflows the queue.
   * - ``one-free-per-cycle`` (cycle)
     - invariant on the free count, 99,623 states
     - A mask-0 packet's ingress release and branch 0's release of another
       packet reach the reclaimer in the same cycle. Only one of the two
       frees is counted, and a cell is lost to admission.
   * - ``merged-releases`` (cycle)
     - invariant on the reference count, 43,215 states
     - A mask 0x3 packet is read in step by both branches. Both releases
       arrive in one cycle, and counting them as one leaves the cell in use
       for ever.
   * - ``bypass-past-read`` (cycle, queue limit and cap raised to 3)
     - assertion "head register overwritten", 253,960 states
     - Branch 0 holds A in its VC 1 head register and B in its queue. It
       starts A, which issues the read of B, and in the same cycle C's
       descriptor arrives to the empty head register. The next cycle B
       lands on top of C. At a queue limit of 2 the credit loop never lets
       three descriptors of one VC meet at a branch, so the checked model
       cannot reach this. At the real limit of 16 it can.
   * - ``tail-release`` (message)
     - assertion "cell freed before its last write", 6,953 states
     - A two-flit mask-0 packet's second write retires before its first.
       Ingress releases and the cell is freed with the head's write still
       held.
   * - ``early-read`` (message)
     - assertion "read of a flit whose write has not retired", 668 states
     - A branch reads a one-flit packet whose write is requested but still
       held.
   * - ``no-ingress-reference`` (message)
     - assertion "cell freed before its last write", 52 states
     - A mask-0 head gets a count of zero and its cell is freed before it is
       written.

While the models were written, rumur also found one error in the cycle
model itself. The reference-count invariant did not count the descriptors
of a head between its second and third stage, and this was fixed in the
model. No counterexample against the rules above was found.

Scenarios for the testbench
---------------------------

Each scenario is a counterexample above written for the full-size block.
Every scenario also checks the data and order of every egress packet against
the reference model, and checks that ``FREE_CELLS`` returns to 384 once
traffic stops.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Stimulus
     - Check
   * - Reserve under a stalled VC
     - Downstream returns no VC 1 credits on any branch. Unicast VC 1
       packets are spread over all branches until VC 1 gets no more credits.
       Then VC 0 packets are sent.
     - VC 0 keeps getting credits and its packets leave. ``FREE_CELLS`` never
       drops below the number of VCs that hold no cell.
   * - Cells held until freed
     - Downstream returns no credits for VCs 1 to 3 on any branch. VCs 1 to
       3 send unicast packets over all branches, with mask-0 packets in
       between, until the pool is at its reserves. VC 0 is idle and then
       sends.
     - While the heads sit in the queues, each of VCs 1 to 3 still counts
       as holding its cells. ``FREE_CELLS`` stays at least 1 for VC 0, and
       VC 0 gets a credit as soon as it sends.
   * - Credit counted until the descriptor
     - One branch's VC 2 downstream is stalled. Unicast VC 2 packets to that
       branch arrive back to back, each head sent in the first cycle its
       credit allows.
     - Exactly 16 credits are issued for VC 2 while the branch stays
       stalled. No descriptor is lost and no error is raised.
   * - Two frees in one cycle
     - Two unicast one-flit packets to different branches, timed so that
       both branches read their last flit in the same cycle. Repeat with a
       mask-0 packet whose last write retires in the cycle a branch reads
       the last flit of another packet.
     - Both cells come back, and ``FREE_CELLS`` counts both.
   * - Releases in step
     - A one-flit packet with mask 0xFF, all branches idle, so that every
       branch reads it in the same cycle. Repeat with ingress's tail write
       in the same cycle as the branch releases of an earlier packet.
     - The cell is freed exactly once, and the pool drains to 384.
   * - Bypass behind a queue read
     - On one branch and one VC, three packets A, B and C, with C's head
       timed to arrive in the cycle the branch starts A and issues the
       read of B.
     - The branch sends A, B and C in that order.
   * - Mask 0 with a held write
     - A two-flit mask-0 packet whose head write loses its bank to a branch
       read, with an idle cycle before the tail, then enough traffic to
       reuse every cell.
     - ``MASK_ZERO`` is set, the cell is freed only after both writes, and
       the packet that next uses the cell is read back intact.
   * - Read behind a held write
     - A branch is idle with credits when a head arrives whose bank is being
       read by another branch in that cycle.
     - The branch sends the head only after its write, with the arriving
       payload.
   * - Mask 0 alone
     - A one-flit mask-0 packet, then the pool is filled.
     - The cell is freed after its write and is reused without error.

What the models leave out
-------------------------

* The sizes. The models use 2 of 4 VCs, 2 of 8 branches, 3 or 4 of 384
  cells, a queue limit of 2 instead of 16 and a cap of 2 instead of 4.
* Egress credits. A branch's downstream is either ready for a whole packet
  or stalled for the whole run, so the per-flit credit counters and their
  overflow are left to the testbench.
* In the cycle model, packets longer than one flit, the bank arbiters and
  their hold registers, the next descriptor register and the two-descriptor
  words, and the latency of the free map's prefetch. The message model
  covers multi-flit packets and writes that retire in any order.
* In the message model, any delay between head arrival and the descriptor
  writes, which the replicator does in one cycle.
* Liveness in the cycle model (see above). Fairness of the round-robin
  arbiters is not checked, because both models let an arbiter pick any
  candidate.
* Resets, changes of ``CAP<v>`` or ``CTRL.ENABLE`` during traffic, and the
  link errors other than mask 0 (``NO_CREDIT``, ``ORPHAN`` and
  ``FRAMING``). The upstream in both models keeps to the link rules.
