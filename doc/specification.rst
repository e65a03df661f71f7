Polokwane-MCR specification
===========================

Polokwane-MCR is the multicast replication buffer of one router tile. It
takes one virtual cut-through flit stream, stores each packet once in a
shared buffer, and sends a copy to every branch named in the head flit's
mask. Each of the eight branches drains its copies at its own pace, and a
cell goes back to the free pool when the last branch has read it. The block
ships eight times per die, once in each tile of eight output ports.

The block is one flat level, ``mcr``, in the ASAP7 kit. It holds the flit
buffer in ``BANKS`` single-port SRAM banks (``fakeram_256x128``) and one
descriptor queue per branch in a 1R1W register file (``fakeregfile_32x46``).
What is seen at the ports and registers is given in the interface
specification (``doc/interface.rst``). This page describes how the block
does it and derives its main sizes and margins.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - Core clock
     - 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C, 5% OCV, hold also at FF
   * - Clock uncertainty
     - 28 ps setup, 8 ps hold
   * - Fabric clock
     - 2.5 ns (400 MHz), asynchronous to the core
   * - Scan shift
     - 10 ns (100 MHz) on both clocks
   * - Port budgets
     - input 425 ps on the ingress link, 470 ps on the branch credits,
       output 375 ps on the egress links and ingress credits, 1,250 ps each
       way on AHB-Lite
   * - Core-clock insertion and skew
     - at most 350 ps and 80 ps across flops and SRAM clock pins
   * - Hold buffers
     - under 10% of cell area
   * - Idle power
     - standard-cell idle power at most 15% of full-load power
   * - SLVT share
     - at most 28% of cells
   * - Outline
     - 3:2, wider than tall, 48% starting utilization
   * - Layers
     - signals on M1 to M7, M8 and M9 for power only
   * - Static IR drop
     - at most 3% per rail, with 5 mW per bank and 1 mW per register file
   * - Head latency
     - at most 12 cycles from ingress to every branch without contention
   * - Throughput
     - at least 0.95 flits a cycle at ingress under sustained fanout-4 load

Clocks, resets and modes
------------------------

``clk`` clocks everything but the AHB-Lite slave, which runs on ``hclk``.
The two clocks are unrelated. The only paths between them are the
register handshake, each domain's reset state, and ``hresetn`` into a core
synchronizer. Each of these ends in a two-flop synchronizer (``mcr_sync``)
or in held data that the receiver loads only after the synchronized request
or acknowledge, so the crossings are bounded with ``set_max_delay`` of one
core period and have no hold check.

``rst_n`` is asserted asynchronously through the two stages of
``mcr_reset_sync`` and released after two ``clk`` edges. These two flops are
the only ones with an asynchronous reset and stay out of the scan chains,
because ASAP7 has no scan flop with one. Every other core flop uses the
synchronized reset synchronously. In ``scan_mode`` the synchronizer is
bypassed and ``rst_n`` drives the core reset straight from the port.
``hresetn`` is a synchronous reset on ``hclk``, timed like an AHB-Lite
input, because the slave must take a transfer in the first cycle after it.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` must be low for 16 ``clk`` cycles. The longest thing it must clear
is a register request that the fabric side may still have in flight: the
fabric sees the core reset after at most three ``hclk`` edges (7.5 ns), and
must drop its request before the core's request synchronizer samples again,
which needs about 9 core cycles. In simulation 4 cycles failed and 6
passed. 16 cycles (15 ns) leave margin for slow ``hclk`` phases.

``hresetn`` must be low for 4 ``hclk`` cycles (10 ns). The core half of the
handshake is held in reset by the synchronized fabric reset, which takes
three core edges. One ``hclk`` cycle already passed in simulation, because
the held data cannot change for 10 ns and the core applies an access within
about 3.8 ns of its request.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
     - ``scan_mode``
   * - ``func``
     - both at speed
     - 0
     - 0
   * - ``shift``
     - both at 10 ns
     - 1
     - 1

Every clock gate is open while its domain is in reset, so that synchronous
resets see edges. The unit-level gates of the RTL (``mcr_clock_gate``) take
their test enable from ``scan_mode``. The gates that synthesis adds take it
from ``scan_en``. Both are open during shift. In capture with ``scan_mode``
high the synthesized gates follow their functional enable.

Buffer organization
-------------------

The buffer holds ``32 x BANKS`` cells of eight flits. A cell is numbered by
the pair (``k``, ``j``), with ``k`` from 0 to 31 and ``j`` from 0 to
``BANKS - 1``, and stored as the 9-bit value ``{k, j}``. Flit ``f`` of cell
(``k``, ``j``) sits in bank ``(j + f) mod BANKS`` at row ``8k + f``.

The map is one to one. Within one row group ``k`` the eight flits of cell
``j`` take rows ``8k`` to ``8k + 7``, one row each, and for a fixed row
``8k + f`` the banks ``(j + f) mod BANKS`` are distinct for distinct ``j``.
Heads (``f`` = 0) of the ``BANKS`` cells of a row group therefore sit in
``BANKS`` different banks, and consecutive flits of a packet move one bank
a cycle. The writer and every reader walk the banks in the same direction,
so two streams that collide once tend to stay apart.

Bank count
~~~~~~~~~~

``BANKS`` is a top-level parameter from 10 to 16. It sets the size of the
free map, the reclaimer, the bank arbiters and the crossbar. The first full
synthesis was at 12 banks and the bank count was then set to the value that
comes nearest to the planned 50,000 cells. The counts are in the run record
``runs/bank_count.rst``.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organization
   * - Flit banks
     - ``fakeram_256x128`` (16.72 x 84 um)
     - ``BANKS``
     - 256 words of 128 bits, single port, read before write
   * - Descriptor queues
     - ``fakeregfile_32x46`` (6.08 x 16.8 um)
     - 8
     - 4 VCs x 8 words, two 23-bit descriptors a word, written by mask

A descriptor is the cell number (9 bits), ``len`` (3 bits) and the mask (8
bits). Each branch keeps 16 descriptors per VC at word address
``{vc, word}``, the even descriptor in the low half and the odd one in the
high half, with the three spare bits zero. The kit's simulation models of
both macros OR new data into the old word, and the register file's model
has the wrong ports, so the project uses its own models (``models/``) with
the kit's pin names.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Job
   * - ``mcr_ingress``
     - 1
     - Input register at the west edge, per-VC open packet, errors, bank
       and row of each flit, the write bus and the held write bus, write-done
       events, ingress release
   * - ``mcr_admission``
     - 1
     - Ingress credits, caps, per-branch queue room, the reserve rule and the
       free-cell count
   * - ``mcr_free_map``
     - 1
     - One bit per cell, a first-free search and a three-entry list of cells
       found ahead
   * - ``mcr_replicator``
     - 1
     - Register stage that fans each head out to the branches and to the
       reclaimer
   * - ``mcr_reclaimer``
     - 1
     - Per-cell reference counts, merge of up to nine releases a cycle, frees
   * - ``mcr_bank_arbiter``
     - ``BANKS``
     - Held write flag, round-robin read with same-row combining, in which
       reads that lost together come back as a group ahead of the others, new
       write, the bank's pins, the grant register
   * - ``mcr_read_crossbar``
     - 8
     - ``BANKS``:1 x 128 AND-OR per branch on the registered grants
   * - ``mcr_branch``
     - 8
     - Descriptor queues with head and next registers, VC arbiter, read
       sequencer, egress credits, egress register, release, events
   * - ``mcr_config``
     - 1
     - AHB-Lite slave, clock crossing (``mcr_cdc``), core-side registers and
       counters (``mcr_core_registers``)

A packet moves like this. Admission hands out an ingress credit, at most one
a cycle. When the head arrives, ingress takes the first cell of the free
map's list, and the replicator sends the descriptor to every branch in the
mask and the count (mask population plus one) to the reclaimer. Each flit
goes out on the write bus one cycle after it arrives and on the held write
bus the cycle after. A bank whose read side won the first try writes it from
the held bus. Each branch learns from the write-done events how much of the
newest packet of each VC has been written, and reads only written flits.
When a branch has read a packet's tail it releases the cell, and ingress
releases its own reference once the tail has been written. The reclaimer
frees the cell at zero, and the free map and then admission see it.

Pipeline
~~~~~~~~

For an unloaded head sampled at ingress at edge N:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - N
     - Ingress register. VC state, next prefetched cell, bank and row of
       flit 0, credit check
   * - N+1
     - Write bus register (bank written at edge N+2, N+3 if a read won).
       Replicator register, reclaimer sets the count
   * - N+2
     - Held bus register gives the write-done event. Branch descriptor
       input register
   * - N+3
     - Descriptor in the head register, write tracking updated, VC arbiter
       picks
   * - N+4
     - Read request register, bank arbiter grants, bank reads at edge N+5
   * - N+5
     - Bank output and registered grant through the crossbar
   * - N+6
     - Egress register drives the port. The downstream samples it at N+7

The head therefore leaves every branch in its mask after 7 cycles, against
the limit of 12. The spare cycles are there for repeater stages on the
longest wires.

Admission
~~~~~~~~~

Admission issues at most one credit a cycle, round-robin among the VCs that
pass the rules of the interface specification. Its free count is the one
loop that must close in a single cycle: the per-VC compare of the count
against the reserve, the grant, and the count's update by that grant and by
the cells freed in the same cycle. Every other input (frees, queue slots)
arrives through registers a few cycles late, which only makes admission
stricter. The rules that the protocol models settled are listed in the
protocol model page (``doc/model.rst``). In the RTL:

* A VC holds no cell when it has no outstanding credit and its reference
  total is zero. The total rises by the mask population plus one at each
  head and falls by each release. It reaches zero before the free count
  rises, which is the safe order.
* A credit counts against its cap until its head arrives. The arriving head
  hands its credit back to the cap compare in the same cycle, so one VC can
  reach one packet a cycle at a cap of 4.
* The outstanding count rises at the edge that loads a credit into the
  ``in_credit`` register, one edge before the upstream samples it. The
  ingress is therefore given the count less the credit being driven, so a
  head finds only credits that the upstream already holds.
* A branch's descriptor slot counts as used from the head's arrival until
  the packet's head flit is on the egress link.
* The first credit goes out at the fourth edge after reset release.

Reclaimer and free map
~~~~~~~~~~~~~~~~~~~~~~

Each cell has a 4-bit reference count (at most eight branches plus the
ingress). Nine release ports (eight branches, one ingress) are decoded per
cell and counted by a nine-input bit count, so several releases of one cell
in one cycle all count. A count that reaches zero sends the cell to the free
map one cycle later and the number of cells freed to admission two cycles
after that. The free map searches row first for a free cell and moves it to
a three-entry list whenever the list has room, so the search is out of the
admission loop.

Bank arbitration and the held write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank arbiter grants, in this order: a write held from the cycle
before; otherwise the branches' reads, that is the round-robin winner and
every other read of the same row; and a new write only when no read wants
the bank. A new write that loses sets the bank's one-bit held flag and is
written in the next cycle from the held write bus, ahead of everything.

A branch learns that its read lost only two cycles later, and by then it has
issued the read behind it, which it will drop and send again. A read that
lost therefore comes back exactly two cycles later, and the arbiter knows
which reads those are: the ones it refused two cycles before. In release 1.0
the round-robin order started at such a branch when its read came back. With
three or more readers that gave no bound, because a dropped read could still
win and move the order, and reads that lost together could lose to each
other again for as long as the others kept reading.

Since release 1.1 the reads that lose in one cycle form a group. When they
come back they go ahead of every other read of that bank, and the order
among them is the round-robin one. A member that loses again stays in the
group, but a read that loses while members of the group are still waiting
joins none and comes back as an ordinary read. The group therefore only
shrinks, and a read that lost is granted within two groups of at most seven,
that is at its 14th return in a cycle without a held write. Reads that lose
in even and in odd cycles form separate groups, since each comes back in its
own parity. The arbiter keeps two more registers of eight bits for this: the group that
is back in the current cycle and the one that was back in the cycle before.
The next group is formed a cycle after the loss from the registered refusals
(the reads asked for and not granted) and that older group, which keeps the
choice off the path through the round-robin and the row compare.

For example, with all eight branches reading one bank, branch 0 wins and the
other seven form a group. When they come back, branch 1 wins, say, and a new
read of branch 0 that arrives in the same cycle loses but joins no group. It
keeps losing to the six others of the group, and once the last of them is
granted it loses once more and forms a group with the reads that lost in that
cycle, in which it may come last. This is the worst case that the arbiter
proof finds, 14 returns after the first try.

Because a held write always goes first in the next cycle, only one write is
held in the whole block at any time. Ingress therefore keeps the previous
write in one register and drives it on the held bus, and each bank selects
one of the two buses. No write data is registered beside the banks, which
would put 128 short, hold-critical paths into every bank's pins. Ingress
counts a write as done when it leaves the held bus, whether it was held or
not, which costs one cycle of cut-through latency and needs no wire back
from the banks.

A reader is not promised a flit every cycle. A bank asked for four accesses
in three cycles, for example a read, a new write that loses to it and a
second write that loses to the held one, must make one read wait, and so
must a reader whose tail and next head fall in one bank behind a held write.
The interface specification therefore promises a rate of at least 0.95 flits
a cycle to a reader behind write streams over every drain of 384 flits or
more, far from the half rate that writes first would give. Each held write
that goes ahead of a read costs the reader two cycles, so over a short drain
a few of them weigh more (the page Directed cases, section Egress rate,
gives the figures).

Branch
~~~~~~

Each branch keeps a head and a next descriptor register per VC, both
filled by one read of a two-descriptor word, so a VC can start a packet
every cycle. A descriptor goes straight into the head or next register when
the queue behind them is empty and no queue read is in flight. The word
read last stays on the store's outputs, and the front takes from it what it
has room for. A word read before its second slot was written brings one
descriptor, and so does a word read from its second slot. To keep one start
a cycle after such a word, a VC whose cached descriptors all go at the next
edge, whether it starts or not, reads the slot after them at that same edge.
That is the case for one cached descriptor with at most one in the front,
and for two with the front empty, and both are known from registers. The VC
arbiter picks round-robin among VCs whose head packet has egress credits
for all its flits. The branch then issues one read a cycle without waiting
for the grant of the read ahead, because the grant comes back across the
die. A read that loses is issued again in the next cycle, and the read
issued behind it is dropped when its data returns, so flits stay in order.
A dropped read still takes its bank for that cycle. The cell is released
two edges after the tail read's grant, once the branch knows that read was
not dropped.

Register crossing
~~~~~~~~~~~~~~~~~

A core-side register access crosses by a four-phase request and
acknowledge with held data:

#. In the address phase the slave accepts the access if the register is
   core-side and ``STATUS.CORE_RESET`` is 0, drives ``ahb_hreadyout`` low,
   and captures the register index and direction into held flops.
#. In the next cycle the request rises and the write data is captured.
#. The core sees the request after two ``clk`` edges and applies the access
   once at the third: the write happens, or the read value is captured into
   held flops, and the acknowledge rises.
#. The fabric sees the acknowledge after two ``hclk`` edges. At the next
   edge ``ahb_hreadyout`` rises, the request falls, and a read returns its
   value for that one cycle.
#. The core drops the acknowledge when it sees the request low. A new
   request waits until the fabric sees that.

If the fabric sees the core in reset while an access waits, the access ends
with the two-cycle ERROR. Measured at the nominal clocks, an isolated access
takes 4 to 5 wait states and back-to-back accesses 5 to 6.

Throughput and bank load
------------------------

At 0.95 flits a cycle and fanout 4, the banks see 0.95 writes a cycle and
between 0.95 reads (all four branches read each word in step and share one
access) and 3.8 reads (branches apart). That is 1.9 to 4.75 accesses a cycle
out of ``BANKS`` (48% at most with 10 banks). Each branch carries on average
0.95 x 4 / 8 = 0.475 flits a cycle. A read beats a new write, and the write
goes first one cycle later, so no reader runs at half rate behind a write
stream. The testbench measures 1,000 flits per 1,000 cycles for both the
mixed-length and the one-flit workloads (the bench's ``workload`` and
``single`` runs), because the upstream model sends whenever it holds a
credit.

Timing budgets
--------------

The SRAM views are single tables, so sign-off derates them by 10%, and the
218 ps clock-to-output counts as 240 ps. Every SRAM input needs 50 ps of
hold at every corner. The read side has about 200 ps of hold margin, so hold
binds at the SRAM inputs, where address, enables and write data arrive from
registers in the west units and the arbiters. Write data runs from the
ingress registers to the banks through one select per bank and is not
registered again beside them.

The longest wires are the write bus from the west edge to the far bank, the
bank outputs to the far branches, and the read requests and grants between
the branches and the arbiters. Each of these starts and ends at a register,
with the crossbar select taken from the grant register of the cycle before.

Floorplan
---------

The floorplan is in ``flow/floorplan.tcl`` and its sizes in
``flow/settings.tcl``. The banks form one row across the middle of the die,
in mirrored pairs (MY, then R0), so each pair shares one pin channel and the
pairs stand back to back. Branches 0 to 3 sit above the row, west to east,
and 4 to 7 below it, each with its descriptor queue at the east end of its
segment, its egress register and its pins on the north or south edge. The
ingress pins are on the west edge level with the bank row, and the west
units sit west of the row in bands, in data-flow order. AHB-Lite, both
clocks and both resets enter at the west end of the north edge, with the
register block in the north-west corner.

The channel between the two banks of a pair is sized from its channel
density, as in "Routing of interconnections in integrated circuits",
section II (channel routing). Each bank has 267 signal pins, so a channel
holds 534. Every read-data bit goes to four branches north and four south,
so its net leaves through both mouths of the channel: 256 nets a mouth.
Address, enables and clock add 22, for a density of 278. Write data needs no
mouth track, because bit ``i`` sits at the same height on every bank and the
buses cross the row on M6 over the macros. The channel's own vertical tracks
give about 47.2 a micron (M3 halved for the cells, M5 and M7 less their
power straps), so 278 nets need 5.9 um. With 10% spare, rounded to the M5
pitch, the channel is 6.72 um (317 tracks). M5 and M7 over the two banks add
about 1,113 tracks, which we keep as margin.

Power
-----

Rails on M1 and M2 follow the rows, straps climb M5, M6 and M7, and a mesh
on M8 and M9 carries power only, with the block's supply pins on M9. Each
macro gets its own connection to the straps. The IR-drop figure is for this
block alone; at the tile level the 3% is shared with the levels above, whose
drops add to this block's.

Test
----

Every flop but the two reset synchronizer stages is swapped for a scan flop
after the floorplan, and 16 chains are stitched by location after the first
global placement. No chain mixes ``clk`` and ``hclk``, and none ends on a
synchronizer's first stage. ``scan_en`` drives a buffer tree.

The 48 KB derivative
--------------------

Releases 1.0 to 2.0 are built with 10 banks, the count that trial synthesis
put nearest the planned 50,000 cells. The derivative ``mcr-48k`` is the
planned buffer: the same RTL and function with ``BANKS`` = 12, that is 384
cells of eight flits (48 KB) and 20 macros. Its ports, clocks, modes, port
budgets and targets are those of the table above. A one-line patch
(``d48k/rtl.patch``) sets the top's default, and make applies it to a copy
of release 1.2's RTL. The layout settings in ``flow/d48k.tcl`` are read over
the release's, and the shift mode (``constraints/shift_48k.sdc``) carries the
1.2 GHz grade's exception on the functional crossings between the two clocks.

The floorplan keeps the structure described above. The bank row grows by one
pair, the channels keep their width because each still carries the same 278
nets, and the row stays against the east edge of the core, so the west band
narrows while the strips above and below the banks grow. The sizes are
derived in ``flow/d48k.tcl`` from the derivative's first synthesis.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (10 banks)
     - Derivative (12 banks)
   * - Cells after synthesis, registers
     - 52,054, 8,635
     - 57,211, 9,135
   * - Area counted for utilization (cells with scan twins, macros)
     - 22,549.5 um2
     - 26,260.9 um2 (macros 17,670.9 um2)
   * - Core, starting utilization
     - 266.652 x 176.310 um, 48.0%
     - 287.712 x 190.350 um, 48.0%
   * - Die (3:2, core margins 2.16 um)
     - 270.972 x 180.630 um
     - 292.032 x 194.670 um
   * - Bank row (mirrored pairs of 40.16 um)
     - 5 pairs, 200.8 um
     - 6 pairs, 241.0 um
   * - West band left of the row
     - 65.9 um
     - 46.8 um
   * - Strip above and below the row
     - 46.2 um
     - 53.2 um
   * - Branch segment
     - 50.2 um
     - 60.2 um
   * - Macro power for the IR-drop analysis
     - 58 mW
     - 68 mW

Two paths get longer. The read crossbar's farthest pairs (bank 11 to
branches 0 and 4) grow from about 160 um to about 200 um apart, with one
mux input more, and the write bus reaches one more pair. Both still start
and end at registers. The head latency budget leaves four spare cycles for
a register on the crossbar, but the placed derivative met the period without
one (``runs/run35.rst``).

The reclaimer grows most, by a 4-bit count and nine release decodes per
cell. It takes releases from all eight branches and feeds the free map, so
the west units keep their bands in data-flow order, now in a narrower band.

Clock tree and scan chains of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's clock structure is release 1.2's: trunk, spine, gates at
the taps and a balanced subtree under each. Three settings of its own
change how the tree is finished, and the releases leave them off.

The east end of the spine is about 100 um of trunk farther from the clock
pin than the west end, so the branches' subtrees set the latest unpadded
sink, and the west units' subtrees are padded up to it. A pad buffer in
front of a clock gate or behind a gate's slow edge is slower than the
24 ps that balancing counts, so the padded subtrees can end past the
latest unpadded sink. After balancing, each sink that is later than the
latest unpadded one loses the pad nearest to it, in rounds, unless an
earliest sink below would then fall more than 60 ps under it. The trim
aims 18 ps under that sink, because the placement estimate prices the
trunk's long wires above what the router gives them.

An inferred gate whose registers spread over more than 40 um drives them
through one buffer at their centre instead of directly. Straight from the
gate, such registers saw clock edges of up to 67.5 ps at the slow corner.

The chains are stitched by location after the first global placement, as
in release 1.2, and stitched again once the tree is built, so that the
registers of one leaf net follow each other. A link between two leaf nets
is timed with on-chip variation on the whole tree below their common
point, and two in three such links needed hold buffers, where no link
within a leaf net did. Each chain keeps its registers and its ends. A
register, taken in the stitched order, pulls in after it the registers of
its own leaf net within 12 um, nearest first, and a synchronizer's second
stage stays right behind its first (``flow/scan_reorder.tcl``).

Pool reserve at 384 cells
~~~~~~~~~~~~~~~~~~~~~~~~~

The reserve rule binds only when the other three VCs can hold all but one
cell. A credit promises a descriptor slot at every branch, so a VC whose
egress is stalled stops once every branch queue holds 15 of its descriptors
and one branch holds 16: 8 x 15 + 1 = 121 cells under unicast traffic, and
fewer under multicast. Three VCs then hold at most 363 cells, plus at most
one packet a branch that has left its queue and is still being sent, and
one open packet a VC. With 320 cells that bound is reached before the pool
runs dry, and the reserve for VC 0 binds at 319 cells held. With 384 cells
the reserve would bind at 383 held, which the descriptor bound never
allows, so ``FREE_CELLS`` stops near 21 and the reserve compare never
refuses a credit. The reserve stays in the RTL, because the rule is part of
the interface and 10 and 11 banks need it. Its unreachability at 384 cells
is shown by an assertion that holds in every run of the bench
(``tests/reserve_bound.sv``) rather than by a test that exercises it.

The low-power version
---------------------

``mcr-lp`` is release 1.2's function, ports, outline and pins at 941 ps, laid out from its own synthesis
(``lp/rtl.patch`` over release 1.2's RTL, settings in ``flow/lp.tcl``). It changes two things: every macro clock pin
gets a clock gate of its own, and a bank that does not write sees a quiet data bus. Nothing changes at the ports or
registers (interface specification, The low-power version).

In release 1.2 a bank runs on its bank gate's clock, which is open in each access cycle and the cycle after it, and
each queue macro's two clock pins run on the branch gate's clock, which is open whenever the branch has any work.
The macros' views charge 1.345 pJ on every edge of a clock pin, enabled or not, so a pin that runs every cycle costs
2.86 mW at 941 ps. On release 1.2's busy window the queue macros' 16 clock pins ran every cycle and the queues were
never written or read, because every descriptor went straight into a head or next register: 45.7 mW, a third of the
block's 141.9 mW (``runs/run39.rst``).

Macro clock gates
~~~~~~~~~~~~~~~~~

Each gate sits inside the macro's wrapper, behind ``mcr_clock_gate``, and takes its clock from the bank or branch
gate above it, so an idle block still clocks only the trunk. Its test enable is ``scan_mode``, like every other
gate of the RTL. The macros act only on an enabled edge and their read data holds between reads, so a gate that is
open in every cycle in which its pin can act changes nothing the block does.

.. list-table::
   :header-rows: 1

   * - Pin
     - Gate
     - Enable
     - Why it covers every access
   * - bank ``clk`` (10)
     - ``bank_slice[b].u_ram.u_clock_gate``
     - ``ram_enable``
     - It is the macro's own ``ce_in``, so the gate opens exactly in the access cycles.
   * - queue ``wclk`` (8)
     - ``branch_slice[n].u_queue_ram.u_write_gate``
     - ``arrival_valid & (holds_words[arrival_vc] | front_count[arrival_vc][1])``
     - The store is written only for an arriving descriptor that cannot go into the front, which needs words of its
       VC already in the store or a front that stays full after this cycle's start, and that needs a full front.
   * - queue ``rclk`` (8)
     - ``branch_slice[n].u_queue_ram.u_read_gate``
     - ``|may_read``
     - A read is asked for a VC only while the store holds words of it, the last word read holds none of its
       halves or gives them all up at this edge, and its front has room or its head can start, which takes at
       least one credit.

``holds_words[v]`` is ``write_pointer[v] != read_pointer[v]``, and ``may_read[v]`` is ``holds_words[v]``, with no
half of the last word read left for ``v`` or ``clears[v]`` (the branch's register-only term for halves that all go at
this edge, Branch above), and ``front_count[v] != 2`` or a nonzero ``credit[v]``. A first read cover,
``|holds_words`` alone, stayed open while a VC waited for credits (258,857 openings for 146,992 reads in the bench's
``stall`` run) and was narrowed before the RTL freeze (170,713). With the port mends the ``stall`` run reads more
often and the gate opened 186,999 times for 160,532 reads (``make gate-bound-lp`` on run 45's RTL). The queue gates take covers from registers because
the exact enables come late: the read enable follows the VC arbiter and its credit compare, the branch's longest
logic, and the write enable follows the start pick. A leaf gate's clock arrives about 76 ps before its macro's and
its setup is about 71 ps against the macro's 50 ps, so the exact enables would lose about 93 ps there. They stay on
the macros' pins, where they met in release 1.2. The bank's ``ram_enable`` already feeds the bank gate, which is
clocked earlier still. The gates keep a wide margin: +261.4 ps on the worst of the 26 enables in run 40, a bank's.

The gates are not forced open in reset, unlike the unit gates, because the macros have no reset. The assertion in
``tests/gate_bound.sv``, bound into both wrappers in every run of the bench, fails a run in which ``ce_in``,
``wen_in`` or ``ren_in`` is high at an edge of the wrapper's clock while its gate is closed.

A macro clock pin loads 25 fF. The RTL's ICGx1 would drive it with a 357 ps edge at the slow corner, over the
macros' 227 ps limit. The floorplan swaps each of these gates to ``ICGx8DC_ASAP7_75t_SL``
(``clock_leaf_gate_master``) and fixes it on the first free site outside the macro's halo next to its pin, and the
tree hangs it straight on its parent gate's output after the parent's subtree is built, with no buffer below it
(``flow/floorplan.tcl``, ``flow/cts.tcl``). In run 40 every macro clock pin had a 28 to 30 ps edge at the slow
corner and 15 to 16 ps at the fast corner, and the pins arrived at 258 to 285 ps at the slow corner, inside the
flops' 239 to 292 ps (release 1.2's pins on the layout of runs 25 and 26: 286 to 302 ps behind their own buffers).

Quiet write bus
~~~~~~~~~~~~~~~

Each bank arbiter drives its bank's data pins as ``({128{held}} & held_data) | ({128{new_write}} & write_data)``,
where ``new_write`` is the new write that the bank takes this cycle. A bank that does not write sees zeros, so its
128 data pins and the wires from its select hold still while the shared write bus changes for the other banks. The
select sits in series with every data pin, which costs setup on the write bus into the farthest bank (+159.1 ps on
bank 9 in run 40) and adds delay on the hold-bound data pins, where it helps. The sign-off's power run books no
internal energy on the macros' bus pins, so the saving shows only in the switching of those wires.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-census`` and ``make power-census-lp`` split the sign-off's power on the busy window of the workload run
(typical corner) from its per-instance report and activity (``scripts/power_census.py``).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (mW)
     - ``mcr-lp``, run 40 (mW)
   * - Fixed IR figures of the 18 macros
     - 58.0
     - 58.0
   * - Bank clock pins
     - 8.1 (clocked in 28% of cycles, accessed in 20%)
     - 5.7 (clocked and accessed in 20%)
   * - Queue clock pins
     - 45.7 (every cycle, never accessed)
     - 0.0
   * - Other macro pins and macro leakage
     - 3.1
     - 3.1
   * - Standard cells
     - 26.9
     - 24.5
   * - Total
     - 141.9
     - 91.3

Under other traffic the queue gates open as the stores fill: a stalled egress lets descriptors back up, and each
stored descriptor costs one write edge and, later, one read edge per two descriptors.

Internal interfaces
-------------------

"reg" means driven from a register, "comb" combinational within the cycle.

.. list-table::
   :header-rows: 1

   * - Signals
     - From, to
     - Meaning and timing
   * - ``head_accept``, ``head_vc``, ``head_len``, ``head_mask``,
       ``head_cell``
     - ingress to admission, replicator, free map
     - comb, cycle N: a credited head is taken
   * - ``credit_available``
     - admission to ingress
     - reg: the VC has an outstanding credit that the upstream has sampled
   * - ``free_cell``
     - free map to ingress
     - reg: first cell of the list found ahead
   * - ``write_bank`` (one-hot), ``write_row``, ``write_data``
     - ingress to arbiters
     - reg, cycle N+1: new write
   * - ``held_row``, ``held_data``
     - ingress to arbiters
     - reg: the same write one cycle later
   * - ``written_valid``, ``written_vc``, ``written_cell``,
       ``written_flit``
     - ingress to branches
     - reg: write done, taken at the next edge
   * - ingress ``release_valid``, ``release_cell``, ``release_vc``
     - ingress to reclaimer port 8
     - reg: tail written
   * - ``descriptor_valid[7:0]``, ``descriptor_vc``, ``descriptor_cell``,
       ``descriptor_len``, ``descriptor_mask``
     - replicator to branches
     - reg, cycle N+1
   * - ``count_valid``, ``count_cell``, ``count_value``
     - replicator to reclaimer
     - reg, cycle N+1: mask population plus one
   * - ``free_vector``, ``free_pending``
     - reclaimer to free map
     - reg: one-cycle pulse of freed cells
   * - ``release_count``, ``freed``
     - reclaimer to admission
     - comb references dropped per VC, reg count of cells freed; the 1.2 GHz grade registers
       ``release_count`` (see below), and the admission sees the same count at the same edge
   * - ``read_bank`` (one-hot), ``read_row``
     - branch to arbiters
     - reg: one request a cycle
   * - ``read_grant``
     - arbiter to crossbars and branches
     - reg: bit ``b`` selects the bank for branch ``b`` in the data cycle
   * - branch ``release_valid``, ``release_cell``, ``release_vc``
     - branch to reclaimer ports 0 to 7
     - reg
   * - ``dequeue_valid``, ``dequeue_vc``
     - branch to admission
     - reg: the packet's head flit is on the egress link
   * - ``clock_enable``
     - each unit to its gate
     - comb for the coming edge, ORed with the core reset at the top

The 1.2 GHz speed grade (``grade/rtl``) keeps every port and every cycle of this table as seen at the units'
registers, and changes three internals, one for each class of long path in its census: the reclaimer decodes
each VC's dropped references from its release inputs straight into a register, in the cycle in which release
1.2 decodes them from its input registers, so ``release_count`` is a register and reaches the admission at the
same edge; each branch prepares its next state for both outcomes of the read in flight, and the bank grant only
selects between them; the event counters increment in 16-bit halves with a registered carry, so a counter reads
the same value in every cycle.
