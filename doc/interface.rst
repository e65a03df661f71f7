Interface of Polokwane-MCR
==========================

Polokwane-MCR (level ``mcr``) takes one flit stream on its ingress link and
sends a copy of each packet to every branch named in the head flit's mask.
This page gives what is seen at the ports and through the registers, fully
enough to write a testbench from. Internal structure is in the design
specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Description
   * - ``clk``
     - clock
     - Core clock, 941 ps (1.0625 GHz). Every link port is sampled and
       driven on its rising edge.
   * - ``hclk``
     - clock
     - Fabric clock, 2.5 ns (400 MHz), asynchronous to ``clk``. Only the
       AHB-Lite port uses it. It may stop between transfers.
   * - ``rst_n``
     - reset
     - Core reset, active low. It may be asserted at any time, without
       regard to ``clk``, and is released inside the block through a
       two-stage synchronizer.
   * - ``hresetn``
     - reset
     - Fabric reset, active low, sampled on the rising edge of ``hclk`` as
       AHB-Lite requires.

Core reset
~~~~~~~~~~

``rst_n`` must stay low for at least 16 ``clk`` cycles, and the core
clock must run while it is low. This covers the synchronizer, the clearing
of every pipeline, and the two ``hclk`` cycles that the fabric side needs to
see the core in reset (16 cycles are 15 ns, six ``hclk`` cycles).

Let E1 be the first rising edge of ``clk`` at which ``rst_n`` is sampled
high. The internal reset ends after edge E2. While it lasts and at E1 and
E2:

* every branch drives ``eg<b>_valid`` low, and every other egress field low;
* ``in_credit`` is all zeros;
* flits on the ingress link and credits on ``eg<b>_credit`` are ignored.

The first edge at which the block samples ``in_*`` and ``eg<b>_credit`` is
E3. The block sends its initial ingress credits no earlier than E4 (the
first pulse on ``in_credit`` is driven after E4 and seen by the upstream at
E5 at the earliest).

A core reset clears every packet in the buffer, all credit counts, the
core-side registers and the counters. The link partners lose their credit
state with it, so they must be reset together with the core: the upstream
forgets the ingress credits it held, and each downstream port restarts its
egress credits from zero. The fabric side keeps running. While the core is
in reset, an AHB-Lite access to a core-side register ends with an ERROR
response, and ``STATUS.CORE_RESET`` reads 1.

Fabric reset
~~~~~~~~~~~~

``hresetn`` must stay low for at least 4 ``hclk`` cycles. It resets the
AHB-Lite slave and the fabric half of the register handshake. The core keeps
forwarding packets, and the core-side registers keep their values. A
register write in progress when ``hresetn`` is asserted is either applied
whole or not at all, never in part. The slave drives ``ahb_hreadyout`` high
and ``ahb_hresp`` low during the reset, and accepts a transfer in the first
cycle after it (the first ``hclk`` edge at which ``hresetn`` is sampled
high).

Either reset alone, or both together in any order, leaves the block in a
state from which normal operation resumes without any other action.

Flit format
-----------

Both links carry 144-bit flits.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``valid``
     - 1
     - A flit is present in this cycle.
   * - ``vc``
     - 2
     - Virtual channel. VC 0 is the escape VC.
   * - ``head``
     - 1
     - First flit of a packet.
   * - ``tail``
     - 1
     - Last flit of a packet.
   * - ``len``
     - 3
     - Packet length minus one (1 to 8 flits). Read on head flits only.
   * - ``mask``
     - 8
     - Branches that receive the packet (bit ``b`` for branch ``b``). Read
       on head flits only.
   * - ``data``
     - 128
     - Payload.

A packet is ``len + 1`` flits long and fills one buffer cell.

Ingress link
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``in_valid``, ``in_vc[1:0]``, ``in_head``, ``in_tail``,
       ``in_len[2:0]``, ``in_mask[7:0]``, ``in_data[127:0]``
     - in
     - One flit per cycle at most.
   * - ``in_credit[3:0]``
     - out
     - Bit ``v`` is a one-cycle pulse that gives the upstream one credit for
       VC ``v``. At most one bit is set in a cycle.

One ingress credit entitles the upstream to send one packet (of any length)
on that VC. The credit stands for one buffer cell and one descriptor slot
for that VC in every branch queue, so a packet sent with a credit is never
refused. Credits are not returned when a packet leaves; they are issued
anew by the admission rules below.

Within one VC the flits of a packet arrive in order, possibly with idle
cycles between them. Flits of different VCs may interleave. A head flit
opens the packet of its VC. The next ``len`` flits on that VC belong to it,
whatever their ``head`` and ``tail`` bits say, and the last of them closes
it.

Admission
~~~~~~~~~

Each VC has a credit cap (``CAP<v>``, reset value 4). A credit is
outstanding from the edge at which its pulse on ``in_credit`` is sampled
until its packet's head arrives, so a head sampled at that edge may use it.
In each cycle the block issues at most one credit, to a VC chosen round-robin
among those for which all of the following hold:

* ``CTRL.ENABLE`` is 1;
* the VC's outstanding credits are below its cap;
* every branch queue has a free descriptor slot for the VC, counting slots
  promised by outstanding credits (each branch holds 16 descriptors per VC);
* a free buffer cell exists for it under the reserve rule.

The reserve rule keeps one cell for every VC that holds none. A VC holds a
cell from the credit that promises it until the cell is freed. A VC may be
given a credit only if, after that, every other VC that holds no cell still
finds a free cell. Because of this, the escape VC is never starved by
stalled packets of other VCs. There are 32 x ``BANKS`` cells: 320 with the
10 banks of releases 1.0 to 2.0, and 384 in the 48 KB derivative, where the
descriptor bound alone keeps cells free for the other VCs (specification,
Pool reserve at 384 cells).

Lowering a cap below a VC's outstanding credits withdraws nothing; the VC
gets no new credit until its count falls below the new cap.

Ingress errors
~~~~~~~~~~~~~~

Each of these sets its bit in ``ERROR`` and counts once in
``LINK_ERRORS`` (one count per flit, even when a flit raises two errors).

.. list-table::
   :header-rows: 1

   * - Error
     - Case
     - Outcome
   * - ``NO_CREDIT``
     - A head flit on a VC that has no open packet and no outstanding credit.
     - The flit is dropped and raises no other error. The packet's further
       flits then count as ``ORPHAN``.
   * - ``ORPHAN``
     - A flit without ``in_head`` on a VC that has no open packet.
     - The flit is dropped.
   * - ``MASK_ZERO``
     - A head flit whose mask is zero.
     - The packet takes its credit and a cell as usual, is sent nowhere, and
       its cell is freed once its last flit has been written.
   * - ``FRAMING``
     - A flit whose ``head`` or ``tail`` bit disagrees with its place in an
       open packet (``head`` on a later flit, ``tail`` missing on the last
       flit or set on another).
     - The flit is taken as the packet's next flit.

Egress links
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``eg<b>_valid``, ``eg<b>_vc[1:0]``, ``eg<b>_head``, ``eg<b>_tail``,
       ``eg<b>_len[2:0]``, ``eg<b>_mask[7:0]``, ``eg<b>_data[127:0]``
       (``b`` = 0 to 7)
     - out
     - One flit per cycle at most, driven from a register.
   * - ``eg<b>_credit[3:0]``
     - in
     - Bit ``v`` pulses once for each flit of downstream buffer freed on
       VC ``v``. Several bits may be set in one cycle.

Each egress flit carries the packet's VC, ``head`` on its first flit and
``tail`` on its last (both on a one-flit packet), and the payload as it
arrived. The head flit repeats the ingress head's ``len`` and full ``mask``;
body flits drive ``len`` and ``mask`` as zero. When ``eg<b>_valid`` is low,
every other field of that link is zero.

A branch starts a packet only when it holds credits for all of its flits
(virtual cut-through) and then sends no flit of another packet until its
tail has left. Idle cycles may occur between the flits of a packet. A branch
that holds credits and reads stored packets keeps at least 0.95 flits a
cycle over every drain of 384 flits or more, also while write streams pass
through the same banks, so long as no other branch reads those banks. Over a
shorter drain the rate can be lower, because each write that is held in
front of one of its reads costs it two cycles. This falls short of the one
flit a cycle that the requirements ask. Each branch keeps one credit counter
per VC, from 0 to 63. A downstream port must offer each VC at least eight
credits, the flits of the longest packet. The block takes ``len + 1``
credits when it starts a packet. A credit that would raise a counter above
63 is lost and sets ``EG_CREDIT_OVERFLOW``.

The downstream port must send its initial credits no sooner than four
cycles after it sees ``rst_n`` released, that is at E4 or later in the terms
above. Credits at E3 are already counted.

Order
~~~~~

On each branch, the packets of one VC leave in the order their heads
arrived at ingress. The order between VCs on a branch, and between
branches, is free. A packet starts on a branch only after its head has been
written to the buffer, and no flit leaves before it has been written.

Service under contention
~~~~~~~~~~~~~~~~~~~~~~~~

A branch picks the VC of its next packet round-robin, and reads its VCs'
queued descriptors in the same way. A VC whose oldest packet for a branch is
ready, that is, whose head arrived at ingress at least 12 cycles ago and
whose credits on ``eg<b>_credit`` cover all its flits, starts on that branch
after at most 12 packet starts of other VCs there. Eight of these come from
the two round-robin orders, three from packets already chosen and still on
their way to the link, and one from the cycle a credit takes to be counted.

Branches that read the same bank in one cycle take turns. A branch sends a
read that lost again two cycles later, and again every second cycle until it
is granted. Reads that lost in the same cycle form a group, which goes ahead
of every other read of that bank each time its members come back, until each
of them has been granted. A read that loses while members of an earlier
group are still waiting joins no group and comes back as an ordinary read.

A read that lost is therefore granted at the latest when it comes back for
the 14th time in a cycle in which the bank takes no held write, and by then
the bank has granted reads of other branches at most 13 times in those
cycles. Each write to the bank takes it for one cycle, so the bank takes a
read at most 28 + 2w cycles after its first try, where w counts the writes
to that bank in between. This holds for any number of readers, with held and
new writes, and with the reads that branches send behind their lost ones.
Release 1.0 gives no such bound: with three or more branches reading one
bank, its reads that lost together could lose again to each other and to new
reads for as long as the others kept reading.

On the links this gives the following. When no flit has arrived at ingress
for 24 cycles, a branch leaves at most 28 idle cycles, whatever the other
branches read, and at most two idle cycles when, from four cycles before
the flit that precedes the gap until the gap ends, at most two branches have
a packet under way or one due with its credits:

* between two flits of a packet whose flits are all written;
* between two packets of one VC, when no other VC has a packet due on that
  branch and the credits of the second packet were sampled on
  ``eg<b>_credit`` at least four cycles before the first one's tail.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

With no other traffic and credits held on every branch, a head flit sampled
at ingress at edge N is seen on each named branch's link at edge N + L with
L at most 12, for every mask, 0xFF included. With packets of one to eight
flits, fanout 4 and downstream ports that return every credit at once, the
ingress sustains at least 0.95 flits per cycle (950 per 1,000 cycles). The
same holds for a stream of one-flit packets.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A branch read and an ingress write on one bank in one cycle
     - The read goes first. The write waits one cycle and then goes ahead of
       every read. A branch never reads a flit whose write has not been
       done. Not visible at the ports beyond timing.
   * - Several branches read the same word of one bank in one cycle
     - All of them are served in that cycle, so a multicast head can leave
       on all its branches in the same cycle.
   * - Releases of one cell by several branches, and by ingress, in one
       cycle
     - All of them count. The cell is freed once, when the last reference
       goes.
   * - A head arrives while another VC's packet is open
     - Both packets proceed. Flits are placed by VC.
   * - A credit pulse for a VC in the cycle its counter is charged for a new
       packet
     - Both take effect.
   * - An AHB-Lite write to a counter in the cycle it would count
     - The write wins. The counter reads zero and that event is not counted.
   * - A write of 1 to an ``ERROR`` bit in the cycle the same error happens
       again
     - The bit stays set.
   * - An AHB-Lite access to a core-side register while the core is in
       reset, or when the core enters reset before the access ends
     - ERROR response, and a write is not applied. The fabric side sees the
       core reset through a synchronizer, so an access that ends within
       three ``hclk`` cycles after ``rst_n`` falls may still end with OKAY.
       Its write was then applied before the reset, which clears it again.

AHB-Lite port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - 52
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - 34

The slave takes a transfer in the address phase when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY
transfers get a zero-wait OKAY response. Only 32-bit accesses
(``ahb_hsize`` = 2) to word-aligned addresses are supported.

* A fabric-side register (``ID``, ``STATUS``) answers with no wait state.
* A core-side register crosses into the core clock domain and back. Its
  data phase holds ``ahb_hreadyout`` low for four to six wait states (the
  number is not fixed, because the clocks are unrelated) and then ends with
  OKAY, or with ERROR when the core is or goes into reset.
* ERROR is the usual two-cycle response (``ahb_hresp`` high with
  ``ahb_hreadyout`` low, then both high). It is given to an unmapped
  address, a size other than 32 bits, an address not aligned to a word, and
  a core-side register while the core is in reset. The first three, and a
  core-side access while ``STATUS.CORE_RESET`` reads 1, get it with no wait
  state before it. A write that gets ERROR changes nothing.
* ``ahb_hrdata`` is zero except in the last cycle of an OKAY read.
* Writes to read-only registers are ignored with an OKAY response.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Side
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - fabric
     - RO
     - 0x4D43_5201
     - Block identifier.
   * - 0x004
     - ``STATUS``
     - fabric
     - RO
     - 0x0000_0001 in core reset
     - Bit 0 ``CORE_RESET``: the core is in reset, as seen through a
       synchronizer (up to three ``hclk`` cycles late).
   * - 0x100
     - ``CTRL``
     - core
     - RW
     - 0x0000_0001
     - Bit 0 ``ENABLE``: issue ingress credits. Packets already admitted
       are forwarded whatever its value.
   * - 0x104
     - ``ERROR``
     - core
     - RW1C
     - 0
     - Sticky error bits: 0 ``NO_CREDIT``, 1 ``ORPHAN``, 2 ``MASK_ZERO``,
       3 ``FRAMING``, 4 ``EG_CREDIT_OVERFLOW``.
   * - 0x108
     - ``FREE_CELLS``
     - core
     - RO
     - 32 x ``BANKS``
     - Bits 9:0: buffer cells neither in use nor promised by an outstanding
       credit, 0 to 32 x ``BANKS`` (320, or 384 in the 48 KB derivative).
   * - 0x110 + 4v
     - ``CAP<v>`` (v = 0 to 3)
     - core
     - RW
     - 4
     - Bits 3:0: the most credits VC ``v`` may have outstanding.
   * - 0x120
     - ``IN_PACKETS``
     - core
     - RO, write clears
     - 0
     - Packets taken at ingress (heads, ``MASK_ZERO`` ones included).
   * - 0x124
     - ``IN_FLITS``
     - core
     - RO, write clears
     - 0
     - Flits taken at ingress (dropped flits not counted).
   * - 0x128
     - ``LINK_ERRORS``
     - core
     - RO, write clears
     - 0
     - Ingress flits that raised an error.
   * - 0x140 + 4b
     - ``EG_FLITS<b>`` (b = 0 to 7)
     - core
     - RO, write clears
     - 0
     - Flits sent on branch ``b``.

Counters are 32 bits wide and wrap. Unused bits read as zero. Every other
address is unmapped.

Scan port
---------

``scan_en``, ``scan_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]`` serve
the 16 scan chains. In functional mode both ``scan_en`` and ``scan_mode``
must be 0. In shift mode both clocks run at 10 ns with ``scan_en`` and
``scan_mode`` at 1. ``scan_mode`` opens every clock gate and drives the
core reset straight from ``rst_n``.

The 48 KB derivative
--------------------

The derivative ``mcr-48k`` has 12 banks, 384 cells, where releases 1.0 to
2.0 have 10 banks and 320 cells. None of its ports depends on the bank
count: it has release 1.2's ports with the same names, directions and
widths, and the same clocks, resets, flit format, link and credit rules,
order, service, latency and throughput bounds, AHB-Lite responses and wait
states, and scan and shift modes. Its register map is release 1.2's, with
the same offsets, access, fields and field widths. Every register other
than ``FREE_CELLS`` reads the same:

* ``ID`` reads 0x4D43_5201 as in every release, so no register gives the
  bank count. With no packet held, ``FREE_CELLS`` plus the ingress credits
  outstanding is the number of cells, 384.
* ``CTRL``, ``CAP<v>`` (bits 3:0, 0 to 15, reset 4), ``ERROR`` and its five
  bits, and the eleven 32-bit counters have release 1.2's reset values and
  meaning. The descriptor slots (16 per VC at each branch) and the egress
  credit counters (0 to 63) do not change either.

What differs is at ``FREE_CELLS``, in what the reserve rule refuses, and on
the scan chains:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 (320 cells)
     - Derivative (384 cells)
   * - ``FREE_CELLS`` reset value
     - 320 (0x0000_0140)
     - 384 (0x0000_0180)
   * - ``FREE_CELLS`` range, bits 9:0 (bits 31:10 read zero)
     - 0 to 320
     - 0 to 384
   * - ``FREE_CELLS`` after a core reset with the reset settings and no
       packet sent, once the 16 credits of the reset caps are out (a read
       sent as soon as ``STATUS.CORE_RESET`` reads 0 may come before the
       last of them and read a little more)
     - 304 (0x0000_0130)
     - 368 (0x0000_0170)
   * - The same with every cap at 15 (60 credits out)
     - 260
     - 324
   * - Credits that the reserve rule refuses
     - with VC 0 holding none, VCs 1 to 3 get no credit once they hold
       319 cells together (``FREE_CELLS`` 1)
     - none: the descriptor bound stops VCs 1 to 3 first (363 cells and
       ``FREE_CELLS`` 21 under unicast traffic, specification, Pool reserve
       at 384 cells)
   * - Scan flops, and chain lengths in the routed layouts
     - 8,633; chain 1 (``hclk``) 54, the other 15 (``clk``) 571 to 572
     - 9,133; chain 1 (``hclk``) 54, the other 15 (``clk``) 605 to 606
       (run 35)

The scan flops that the derivative adds are core registers on ``clk``, so
the ``hclk`` chain is unchanged. The lengths of the ``clk`` chains follow
the layout.

The low-power version
---------------------

The low-power version ``mcr-lp`` (specification, The low-power version) has release 1.2's ports, pins, registers,
reset values, credits, cycle timing and error behaviour, and nothing in this document reads differently for it. Its
clock gates at the macro clock pins open in every cycle in which a macro acts, and a bank that does not write holds
its data pins at zero, which no port or register can see. The locked bench of release 1.2 passes on it unchanged.
The scan chains hold the same 8,633 scan flops (chain 1 on ``hclk`` with 54, the other 15 with 571 to 573, run 39).
