Alkaid-ROB interface
====================

Alkaid-ROB takes packet fragments from sixteen core-cluster ports, rebuilds each packet, and sends the
packets of each ordering group to the traffic manager in sequence order, one chain descriptor per packet.
This page gives everything that is visible at the ports and the registers. The floorplan, the pipeline
and the budgets are in the plan.

Ports
-----

Every port is sampled or driven at the rising edge of its clock. A transfer on a valid/ready port happens
at a rising edge of ``core_clk`` at which both valid and ready are high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``in<N>_valid``, N = 0 to 15
     - in
     - 1
     - core_clk
     - fragment on port N is valid
   * - ``in<N>_desc``
     - in
     - 72
     - core_clk
     - fragment descriptor
   * - ``in<N>_ready``
     - out
     - 1
     - core_clk
     - port N takes a fragment at this edge if ``in<N>_valid`` is high
   * - ``out_valid``
     - out
     - 1
     - core_clk
     - chain descriptor valid
   * - ``out_desc``
     - out
     - 320
     - core_clk
     - chain descriptor
   * - ``out_ready``
     - in
     - 1
     - core_clk
     - the traffic manager takes the descriptor at this edge
   * - ``csr_req``
     - in
     - 1
     - reg_clk
     - register access request, four-phase
   * - ``csr_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 12
     - reg_clk
     - byte address, bits 1 and 0 are ignored
   * - ``csr_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``csr_ack``
     - out
     - 1
     - reg_clk
     - access done
   * - ``csr_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``csr_ack`` is high
   * - ``core_clk``
     - in
     - 1
     -
     - 800 MHz engine clock
   * - ``reg_clk``
     - in
     - 1
     -
     - 200 MHz register clock, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - engine reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, hold at 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - scan chain outputs

Fragment descriptor
-------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - handle
     - packet handle. Bit 0 selects the lane, bits 8 to 1 the slot within the lane.
   * - 11:9
     - index
     - fragment index, 0 to 7
   * - 12
     - last
     - this is the packet's last fragment
   * - 30:13
     - buffer
     - buffer index
   * - 46:31
     - length
     - fragment length in bytes
   * - 53:47
     - group
     - ordering group, 0 to 127
   * - 71:54
     - sequence
     - sequence number within the group

All fragments of one packet carry the same handle, group and sequence. A packet has one to eight
fragments with indices 0 to its last index, and exactly one of them has the last flag. Fragments of a
packet may arrive on any ports and in any order.

Chain descriptor
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 34i+33:34i, i = 0 to 7
     - entry i
     - fragment i: buffer index in bits 17:0 of the entry, length in bits 33:18. Zero above the last index.
   * - 275:272
     - count
     - number of fragments, 1 to 8
   * - 294:276
     - bytes
     - sum of the fragment lengths
   * - 301:295
     - group
     - ordering group
   * - 319:302
     - sequence
     - sequence number

The handle is not returned. The traffic manager identifies the packet by group and sequence.

Normal operation
----------------

Sending fragments
~~~~~~~~~~~~~~~~~

You may drive ``in<N>_valid`` and ``in<N>_desc`` at any time. The fragment is taken at the first rising
edge at which ``in<N>_ready`` is also high. ``in<N>_ready`` does not depend on ``in<N>_valid``. Each port
has its own FIFO, so fragments of one port are checked in the order in which they were taken. Fragments
taken on different ports are checked in an order that the engine chooses, also when they were taken in
different cycles, and you must not rely on it.

Each engine accepts up to two fragments per cycle in total, one for even handles and one for odd handles.
The workload of even ports sending even handles and odd ports sending odd ones reaches 2,000 fragments per
1,000 cycles, in revision 5 also with the four indexes of each packet in any order. This was measured with
random orders and with eight lists of orders sent in step on every port (runs/rev5-tests), not proved for
every order. Revisions 1 to 4 can take that workload more slowly when the indexes are not in order. The rate holds for
packets of four fragments, as in that workload. A fragment's slot write and
its packet's release read share the single-port slot memory of its index, so packets of fewer than four
fragments can be taken more slowly, single-fragment packets at no more than one every two cycles a lane.

Packet completion
~~~~~~~~~~~~~~~~~

A packet is complete when its last fragment has been taken and every index from 0 to the last index has
been taken. A complete packet is then released when it is the next one of its group:

- Every group starts at sequence 0 after a core reset. The next expected sequence of the group is E.
- A complete packet with sequence S is held if S - E, modulo 2\ :sup:`18`, is less than 8 and no held
  packet of the group has the same S. Otherwise it is dropped as a late packet.
- While the group holds the packet with sequence E, that packet is released and E advances by one.

In revision 5 a fragment that would open a packet beyond its group's window, or with a sequence that its
group holds, is dropped as late (Errors). A packet is then dropped as a late packet only when it was already
open as its group came to hold or release its sequence.

You must keep at most eight packets of one group in flight, counted from the oldest packet not yet
released. A packet that will be dropped as late counts against the eight until it is dropped, and one whose
fragments are all dropped as late fragments does not count. Packets of different groups leave in any order.

Receiving packets
~~~~~~~~~~~~~~~~~

``out_valid`` stays high, with ``out_desc`` unchanged, until the rising edge at which ``out_ready`` is high.
``out_ready`` may be held low for any time. The engine then stops taking fragments once its buffers are
full, and no fragment or packet is lost. With ``out_ready`` high the engine releases one four-fragment
packet every 2 cycles or faster.

Latency
~~~~~~~

In an idle engine, a packet whose group has nothing earlier outstanding and whose fragments are taken no
faster than one per cycle gives ``out_valid`` 10 cycles after the rising edge that took its last
fragment. The specification's limit is 12 cycles. A packet of n fragments taken in the same cycle leaves
n + 9 cycles after that edge, because one lane checks one fragment per cycle.

Handles
~~~~~~~

A handle is busy from its packet's first fragment until the packet leaves (the edge at which ``out_valid``
and ``out_ready`` are both high) or is dropped as a late packet (the drop is counted in ``LATE_PACKETS``).
You may send a new packet on the handle after that. Its group and sequence must differ from those of the
handle's previous packet. A packet whose fragments are all dropped as late fragments (Errors) never opens and
leaves its handle as it was.

Errors
------

Every fragment is checked against its handle's packet context, and in revision 5 against its group's
expected sequence E and held packets (Packet completion), in the order given below. The first rule that
applies decides.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - the handle's packet is complete and has not yet been released or dropped (a packet is released
       when its slots are read, a few cycles before its descriptor appears at the output)
     - late fragment
   * - revision 5: the handle has no open packet, and the fragment's sequence S lies outside its group's
       window, that is S - E, modulo 2\ :sup:`18`, is 8 or more
     - late fragment
   * - revision 5 from release 1.10: the handle has no open packet, and its group holds a complete packet
       with the fragment's sequence S
     - late fragment
   * - the handle's previous packet has left or been dropped, and the fragment carries that packet's group
       and sequence
     - late fragment
   * - the handle has an open packet with a different group or sequence
     - late fragment
   * - the index has already been taken
     - duplicate
   * - the last index is known and the index is above it
     - duplicate
   * - the fragment has the last flag and the last index is already known
     - duplicate
   * - the fragment has the last flag and an index above it has already been taken
     - duplicate
   * - otherwise
     - the fragment is stored

A duplicate is a fragment whose index was already taken for the packet. If its buffer or length differs
from the first copy's, the copy checked first is kept. A late or duplicate fragment is dropped and changes
nothing else. It sets its bit in ``STATUS``, is counted,
and is captured in ``FIRST_ERROR`` if that is empty. A late packet (see Packet completion) is dropped as a
whole, sets ``STATUS.late_packet``, is counted in ``LATE_PACKETS``, is captured in ``FIRST_ERROR`` if that
is empty, and frees its handle. The group does not advance, so its expected sequence must still arrive.

A fragment is held against the handle's context and its group's E and held packets as they stand when the
engine checks it, about four cycles after it is taken. E advances before the released packet's handle is
free, so in revision 5 a stray fragment of a packet that has left is late whenever it arrives, however many
packets its handle has carried since, and so is every fragment of a packet sent beyond its group's window.

A complete packet counts as held once the ordering unit has recorded it. In an idle engine a lane checks a
fragment taken at edge t at edge t + 4, or one edge after the fragment that it checked before, if that is
later. A fragment taken at edge C + 1 or later, where C is the edge at which the held packet's last fragment
is checked, is checked against it, and one taken earlier is not. C is T + n + 3 when the held packet's last n
fragments are taken together at edge T and its lane has checked every earlier fragment by edge T + 3, as when
its fragments come one per cycle (n = 1) or all at edge T. With two fragments taken at edge T - 1 and the last
one at edge T, C is T + 5. Recording takes longer while completions wait for the ordering unit, for example
while ``out_ready`` is low. A second packet with the same sequence is then late fragment by fragment, and so
is a stray copy of a fragment of a second packet that was dropped as late, whatever its handle has carried
since. A second packet whose first fragment is checked before the first packet is recorded opens, and the one
of the two that completes later is dropped as a late packet.

A fragment of an open packet is judged by the context rules alone, so that a packet whose sequence leaves
the window, or is taken by another packet, while it is open still completes, is dropped as a late packet and
frees its handle. In revision 5 the window rule does not catch:

- a stray fragment taken after a core reset, or after its group has advanced 2\ :sup:`18` - 8 or more
  sequences past it, which opens a packet that nothing completes
- a packet sent beyond its group's window, against the rule of eight packets in flight, whose group
  advances into reach between its fragments, so that its later fragments are stored without the earlier

Each keeps its handle busy until a core reset.

Revisions 1 to 4 have no window rule. On them a stray fragment of a packet that has left is late only while
its handle's next packet is open, or complete and not yet released, that is until that next packet is
released. A stray fragment that comes later opens a packet that nothing completes, every later packet on
the handle is then dropped as late, and the group of the first of them waits for that sequence until a core
reset. On these revisions make sure that no copy of a fragment can reach the engine after its packet has
left.

Register access
---------------

The register port is a four-phase handshake on ``reg_clk``:

1. You set ``csr_write``, ``csr_addr`` and ``csr_wdata``, and raise ``csr_req``.
2. You hold them until ``csr_ack`` rises. ``csr_rdata`` is valid while ``csr_ack`` is high.
3. You drop ``csr_req``. ``csr_ack`` falls after it.
4. You may raise ``csr_req`` for the next access once ``csr_ack`` is low.

The port takes a request at the first ``reg_clk`` edge at which ``csr_req`` is high and at which the
``core_clk`` side's answer to the previous access was low two edges before. That answer falls at the third
``core_clk`` edge after the edge at which ``csr_ack`` rose, so with ``core_clk`` at four times the ``reg_clk``
frequency the next access is taken no earlier than the seventh edge after the previous take.

You may stop ``reg_clk`` while no access is in flight and ``csr_ack`` is low, outside a core reset. The
engine does not use ``reg_clk``, and when it runs again the port takes the next request by the rule above,
counting only the edges that ``reg_clk`` gives.

An access takes about eight ``reg_clk`` cycles. It is performed once in the ``core_clk`` domain. Every
address is acknowledged. Unmapped addresses read as zero and ignore writes.

Registers
~~~~~~~~~

The register map has two revisions. Revision 1, below, is carried by the layouts of releases 1.0 and 1.1.
Revision 2 is carried by the layout of release 1.2, which is made from release 1.1 by a metal-only change.
Its differences are given after the concurrent events. ``ID`` tells the two apart. Revisions 3 and 4 keep
revision 2's map. Revision 3, carried by the layouts of release 1.4 and the compact layout of release 1.5,
reads ``ID`` as 0x524F4203 and mends the register port under a core reset (Core reset). Revision 4, carried
by the compact layout of release 1.6, reads ``ID`` as 0x524F4204 and mends it under both resets (Both
resets). Revision 5, carried by the compact layouts of releases 1.8, 1.9 and 1.10, reads ``ID`` as 0x524F4205 and
adds the window and held-sequence rules to the fragment checks (Errors). ``ID`` does not tell these releases
apart, and only release 1.10 has the held-sequence rule.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x524F4201
     - block identifier and version
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000001
     - bit 0 ``ingress_enable``. While 0, every ``in<N>_ready`` is low. Fragments already taken carry on.
   * - 0x008
     - ``STATUS``
     - RW1C, RO
     - 0x00000000
     - bit 0 ``duplicate``, bit 1 ``late_fragment``, bit 2 ``late_packet`` (sticky, write 1 to clear).
       Bit 8 ``init_done`` (read only), set when the memories are cleared after a core reset.
   * - 0x00C
     - ``FIRST_ERROR``
     - RO, write clears
     - 0x00000000
     - bit 31 ``valid``, bits 25:24 ``kind`` (1 duplicate, 2 late fragment, 3 late packet), bits 22:16
       ``group``, bits 8:0 ``handle``. A write of any value clears it.
   * - 0x010
     - ``FRAGMENTS``
     - RW
     - 0
     - fragments stored
   * - 0x014
     - ``PACKETS``
     - RW
     - 0
     - packets that have left at the output
   * - 0x018
     - ``DUPLICATES``
     - RW
     - 0
     - duplicate fragments dropped
   * - 0x01C
     - ``LATE_FRAGMENTS``
     - RW
     - 0
     - late fragments dropped
   * - 0x020
     - ``LATE_PACKETS``
     - RW
     - 0
     - late packets dropped

Bits that the table does not name read 0, and writes to them are ignored.

The counters are 32 bits wide and wrap. A write sets a counter to the written value. A read performed at a
``core_clk`` edge returns the value that the register holds just before that edge, so counters read while
fragments are in flight may lag the ports. Read them with the engine idle to compare them with what you sent.

Concurrent events
-----------------

.. list-table::
   :header-rows: 1

   * - Events in one cycle
     - Outcome
   * - two fragments of one handle taken on different ports
     - checked one after the other, in an order the engine chooses (Sending fragments)
   * - fragments of two handles of one lane
     - checked one after the other, one per cycle, the order free
   * - a fragment and the release or drop of its handle's packet
     - the fragment is late if the engine checks it before the release takes the handle off its busy list,
       and belongs to a new packet after that. With ``out_ready`` high, both outcomes are possible for a
       fragment taken up to about seven cycles before the packet's descriptor appears at the output, and
       while the output is stalled for any fragment taken before the descriptor leaves
   * - a slot write and a release read of one slot memory
     - the read goes first and the write waits. The read still returns the data of every fragment of its
       packet, because a packet is complete only once all its fragment writes are in the memory or its
       write queue, and a read takes queued data for its address.
   * - a counter write and a counter increment
     - the written value is kept and the increment is lost. ``PACKETS`` counts a packet at the ``core_clk``
       edge after the one at which it leaves, so a write performed at the leave edge is followed by that
       packet's count, and a write at the next edge loses it.
   * - a status bit set by an event and cleared by a write
     - the bit stays set
   * - a ``FIRST_ERROR`` clear and a new error
     - the new error is captured
   * - several errors
     - ``FIRST_ERROR`` takes lane 0 (even handles) before lane 1, and either lane before a late packet

A register write meets an event in the ``core_clk`` cycle in which the write is performed, which counts from
the first ``core_clk`` edge after the ``reg_clk`` edge that takes the request. The outcomes above therefore
hold at any ratio of the two clocks and at any phase of ``reg_clk`` against ``core_clk``, the 900 MHz speed
grade's 4.5 ``core_clk`` cycles a ``reg_clk`` cycle included: the counter's outcome changes one cycle later
than a status clear's, and a ``FIRST_ERROR`` clear's with the status clear's. ``make errors-ratios`` moves
each event over the cycles of such a write at ``core_clk`` periods of 1.25, 1.111 and 1.0 ns, and at 1.111 ns
with three phases of ``reg_clk``, in simulation of revision 2 (runs/bench-01).

Register map revision 2
-----------------------

Revision 2 changes three registers. Everything not listed here is as in revision 1.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Change
   * - 0x000
     - ``ID``
     - RO
     - 0x524F4202
     - version 2
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000000
     - ``ingress_enable`` resets to 0, so every ``in<N>_ready`` stays low after a core reset until you
       write 1 to it
   * - 0x00C
     - ``FIRST_ERROR``
     - RO, write clears
     - 0x00000000
     - bits 11:9 ``index``, the fragment index of the captured duplicate or late fragment (the same bits
       as the descriptor's fragment index), and 0 for a late packet. A write clears it with the other fields.

Opening the ingress ports
~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset you must write 1 to ``CONTROL.ingress_enable`` before the ports take fragments. The
write can be made during the clearing or after it, and ``in<N>_ready`` rises at the later of two times:

- two ``core_clk`` cycles after the clearing ends (``STATUS.init_done``), that is 132 ``core_clk`` cycles
  after ``core_rst_n`` rises, as in revision 1. This is the time for a write made during the clearing.
- two ``core_clk`` cycles after the write is performed in the ``core_clk`` domain. With ``core_clk`` at
  four times the ``reg_clk`` frequency and the edges of both clocks aligned, the write is performed at the
  fourth ``core_clk`` edge after the ``reg_clk`` edge that takes the request, and ``in<N>_ready`` is high
  from the sixth. The first fragment can be taken at the seventh edge. A request that meets the
  synchronizer's setup window takes one edge more.

``csr_ack`` rises for the write at the fourth ``reg_clk`` edge after the one that took the request. For a
write taken 116 or more ``core_clk`` edges after ``core_rst_n`` rises, ``in<N>_ready`` is high no later than
``csr_ack`` rises (at the 116th edge both rise at the same edge), so you can send as soon as the write is
acknowledged. For a write earlier in the clearing, ``csr_ack`` comes first and
``in<N>_ready`` rises two cycles after the clearing ends.
A port whose FIFO is full stays low until it has room, as always. Writing 0 closes the ports two cycles after
the write is performed, as in revision 1.

At the 900 MHz speed grade ``core_clk`` runs at 1.111 ns and ``reg_clk`` stays at 5 ns. A ``reg_clk`` cycle
then holds 4.5 ``core_clk`` cycles, and the edges of both clocks align at every second ``reg_clk`` edge. The
``reg_clk`` edge that takes the request therefore either coincides with a ``core_clk`` edge or falls half a
``core_clk`` cycle between two. Counted from that ``reg_clk`` edge, the edges are the same in both phases.

.. list-table::
   :header-rows: 1

   * - Event at the 900 MHz speed grade
     - Edge after the one that took the request
   * - the write is performed
     - fourth ``core_clk`` edge
   * - ``in<N>_ready`` is high
     - from the sixth ``core_clk`` edge, or from two cycles after the clearing ends if that is later
   * - the first fragment can be taken
     - seventh ``core_clk`` edge
   * - ``csr_ack`` rises
     - fourth ``reg_clk`` edge

A request that meets the synchronizer's setup window takes one ``core_clk`` edge more, as at four times the
frequency. Four ``reg_clk`` cycles span 18 ``core_clk`` cycles at this grade, so ``in<N>_ready`` is high by
the time ``csr_ack`` rises for a write taken at or after the 114th ``core_clk`` edge after ``core_rst_n``
rises, two edges earlier than at four times the frequency. In the aligned phase, a write taken exactly at
the 114th edge raises ``in<N>_ready`` and ``csr_ack`` at the same edge. For a write taken earlier,
``csr_ack`` comes first and ``in<N>_ready`` rises 132 ``core_clk`` cycles after ``core_rst_n`` rises.
``make ready-timing`` checks these edges, and those at four times the frequency, in simulation.

Errors in revision 2
~~~~~~~~~~~~~~~~~~~~

Each lane keeps the index of the fragment that it checked last, and ``FIRST_ERROR`` captures it with the
kind, group and handle of the same error. The rules of revision 1 hold for every field.

.. list-table::
   :header-rows: 1

   * - Events
     - Outcome in ``FIRST_ERROR``
   * - a duplicate fragment
     - kind 1 with the fragment's group, handle and index
   * - a late fragment, by any late rule of the error table
     - kind 2 with the fragment's group, handle and index
   * - a late packet
     - kind 3 with the packet's group and handle, and index 0
   * - errors of both lanes in one cycle
     - every field is lane 0's. The fields of one error are never mixed with another's.
   * - an error in the cycle of a ``FIRST_ERROR`` clear
     - the new error is captured, with its index
   * - an error while ``FIRST_ERROR`` is valid
     - nothing changes, and the index stays that of the first error

Resets in revision 2
~~~~~~~~~~~~~~~~~~~~

A core reset returns ``CONTROL`` to 0, also when ingress was enabled before it. After the clearing every
``in<N>_ready`` stays low until you write 1 to ``ingress_enable`` again. A register-port reset alone
changes no register, so ingress stays enabled and fragments keep flowing. ``FIRST_ERROR`` with its index
is cleared by a core reset and kept through a register-port reset.

Reset
-----

Both resets are asserted asynchronously and released through a synchronizer in their own clock domain.
No port takes or offers a transfer while the logic behind it is in reset.

Core reset
~~~~~~~~~~

While ``core_rst_n`` is low, every ``in<N>_ready`` and ``out_valid`` is low and ``csr_ack`` is held low.
They fall at most 1 ns after ``core_rst_n`` falls, and ``csr_ack`` at most 1 ns after ``reg_rst_n`` falls.
A transfer that your side sees within that time after asserting a reset counts as in flight and is
discarded. A core reset discards every fragment and packet in flight, clears every handle and restarts every group at
sequence 0. You must restart your sequences at 0 and treat every handle as free when you release the
reset. Every register returns to its reset value.

After the release the engine clears its packet contexts and group records in 128 cycles. The clearing ends,
and ``STATUS.init_done`` is set, at the 130th ``core_clk`` edge after ``core_rst_n`` rises, so that a read
performed at the 131st edge or later returns 1. ``in<N>_ready`` rises two cycles after that, 132 ``core_clk``
cycles after ``core_rst_n`` rises, and a fragment may be taken in that first cycle. Register accesses work
during the clearing.

A register access whose request has reached the ``core_clk`` side but has not been acknowledged when the
core reset is asserted is performed after the core reset is released, on the reset register values. A write
may therefore take effect twice. ``csr_ack`` for it rises after the release. An access already
acknowledged keeps its read data, and ``csr_ack`` is high again after the release if ``csr_req`` is still
high.

Revisions 1 and 2 (releases 1.0 to 1.3.1) carry a fault here: where the answer of an access has already
reached the register port's ``reg_clk`` synchronizer when the core reset is asserted, with ``csr_ack`` still
low, the port ends the access with its result from before the reset instead of performing it again after the
release, and ``csr_ack`` rises after the release with that result. A read then returns the value from before
the reset, and a write takes effect once, before the reset, and is cleared by it. On these revisions read a
register again after the clearing where its reset value matters (runs/bench-01).

Revision 3 mends the fault. Release 1.4 carries it on both product layouts, at 800 MHz (made from release
1.2's layout) and at 900 MHz (made from the grade's), and the layouts of releases 1.1, 1.2 and 1.3.1 keep
the fault. In revision 3 the rule above holds at every phase of ``reg_clk`` against
``core_clk``, with the boundary and the times below. Edges are rising edges, and ``core_rst_n`` must be low
for at least four ``reg_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Access
     - Outcome
     - ``csr_ack``
   * - ``csr_ack`` rose at a ``reg_clk`` edge before ``core_rst_n`` falls
     - keeps its read data; a write took effect before the reset, which clears it
     - falls as ``core_rst_n`` falls; while ``csr_req`` stays high it is high again from the second
       ``reg_clk`` edge after the second ``core_clk`` edge after ``core_rst_n`` rises
   * - taken by the port before ``core_rst_n`` rises, and ``csr_ack`` had not risen for it when
       ``core_rst_n`` fell (also when it was taken while ``core_rst_n`` was low)
     - performed after the release, on the reset values; a write may take effect twice
     - rises at the third ``reg_clk`` edge after the fifth ``core_clk`` edge after ``core_rst_n`` rises

The outcome changes once, at the ``reg_clk`` edge at which ``csr_ack`` rises: a core reset asserted before
that edge gives the second row, one asserted after it the first. The edges are those at the block's logic.
A reset that falls within 1 ns before a deciding edge, or a ``reg_clk`` edge within that time of a
``core_clk`` edge, can give the row of the neighbouring edge. A shorter ``core_rst_n`` pulse resets the
engine as well and gives the same outcome, but ``csr_ack`` can then rise one ``reg_clk`` edge earlier
than the table gives. With ``core_clk`` at four or more times the ``reg_clk`` frequency the counts hold
as given. ``ID`` reads 0x524F4203 in revision 3, and the register map is that of revision 2.


Register-port reset
~~~~~~~~~~~~~~~~~~~

``csr_ack`` falls as ``reg_rst_n`` falls. While ``reg_rst_n`` is low the register port takes no request and
``csr_ack`` stays low. The engine carries on with its traffic throughout, and its registers keep their
values.

An access that the port took before the reset and that had not yet raised ``csr_ack`` is still performed
once in the ``core_clk`` domain, and its result is discarded. The reset does not shorten its round trip
through the crossing into ``core_clk`` and back. After the release, a ``csr_req`` that is high is a new
access, also when ``csr_ack`` had already risen for it before the reset. The port takes it at a rising edge
of ``reg_clk`` at which ``csr_req`` is high, as the table gives. Edges are rising edges of ``reg_clk``, and
edge 0 is the one that took the old access, if there was one.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - the port can take a request again
     - the third edge after ``reg_rst_n`` rises
   * - the old access has left the crossing
     - edge 7
   * - the new access is taken
     - the first edge at which ``csr_req`` is high that is no earlier than either of the two above
   * - ``csr_ack`` rises
     - the fourth edge after the one that took the new access
   * - ``csr_ack`` falls
     - the first edge after that at which ``csr_req`` is low

So a short reset early in an access makes the new access wait for edge 7, and a long one makes it wait for
the release alone. These counts hold with ``core_clk`` at four times the ``reg_clk`` frequency, as
specified. A faster ``core_clk`` can take one edge off the round trip, so that the old access leaves at edge
6 and ``csr_ack`` rises at the third edge.

Both resets
~~~~~~~~~~~

An access in flight is one that the port has taken and for which ``csr_ack`` has not risen. Edges below are
rising edges of ``reg_clk`` unless ``core_clk`` is named. The port sees ``reg_rst_n`` low at every edge after
its fall up to and including the second edge after it rises. It sees the core reset at every edge after
``core_rst_n`` falls up to and including the second edge after the second ``core_clk`` edge after
``core_rst_n`` rises, where the ``core_clk`` side leaves its reset, as in the Core reset table. That can be
the third edge after ``core_rst_n`` rises. As there, a reset edge within 1 ns before the edge that decides a
row can give the row of the neighbouring edge.

Where the port sees both resets at one edge with an access in flight, it drops the access at the first such
edge, so that a request left by power-up is never performed. A dropped access never raises ``csr_ack``, and
after the release of ``reg_rst_n`` a ``csr_req`` that is high is a new access, as after a register-port reset
alone. Where the port sees the two resets at no common edge, each acts as its own section gives. So does a
core reset that falls inside a register-port reset after the old access has left the crossing.

.. list-table:: Revision 4
   :header-rows: 1

   * - The edge that drops the access
     - The dropped access after ``core_rst_n`` rises
   * - comes before ``core_rst_n`` rises
     - is not performed. It may have been performed before ``core_rst_n`` fell, and the core reset clears
       what a write did.
   * - comes after the first ``core_clk`` edge after ``core_rst_n`` rises
     - is performed once on the reset values, as the ``core_clk`` side takes it from the crossing. A write
       takes effect, and a read's data is discarded.
   * - comes after ``core_rst_n`` rises and before the first ``core_clk`` edge after the rise
     - is not performed

Where ``core_rst_n`` rises, or the first ``core_clk`` edge after it comes, within a flip-flop's setup and hold
window of the edge that drops the access, the outcome of either neighbouring row can occur.

The port takes the next access at the first edge at which ``csr_req`` is high, that is no earlier than the
third edge after ``reg_rst_n`` rises, and at which the ``core_clk`` side's answer to the dropped access was
low two edges before. The answer is up from the fifth ``core_clk`` edge after the later of the old access's
take and the rise of ``core_rst_n``, where the edge that drops the access comes after the third of those
``core_clk`` edges and ``core_rst_n`` does not fall before the fifth. It falls at the first ``core_clk`` edge
after ``core_rst_n`` falls, or at the third ``core_clk`` edge after the edge that drops the access, whichever
comes first. An answer that rises and falls between two edges delays nothing. With a register-port reset
inside a core reset, an answer after the release delays the take past the third edge after ``reg_rst_n``
rises only where an edge samples it. Where the register-port reset comes first, the port can take the next
access in the core reset before an answer sampled at the dropping edge has reached it. That answer then meets
the new request while the port still sees the core reset, in which the port ends no access, so it is ignored.

``csr_ack`` for the next access rises at the third edge after the fifth ``core_clk`` edge after the later of
the edge that took it and the rise of ``core_rst_n``. This is the Core reset table's second row where the
port takes the access in the core reset, and the usual round trip otherwise, four edges after the take at
four ``core_clk`` cycles a ``reg_clk`` cycle. The access ends with its own answer. ``reg_rst_n`` has no
minimum low time, and ``core_rst_n`` keeps its minimum of four ``reg_clk`` cycles, in which ``reg_clk`` must
run. The port drops a request left by power-up only at a ``reg_clk`` edge, so at power-up give ``reg_clk``
edges while both resets are low before you release ``core_rst_n``. A ``csr_req`` that is high when
``reg_rst_n`` rises is a new access and is performed. The rules for a core reset alone and for a
register-port reset alone are those of revision 3, unchanged. ``ID`` reads 0x524F4204 in revision 4, and the
register map is that of revision 2.

Revisions 1 to 3 carry a fault here. Where the edge that drops the access comes after the first
``core_clk`` edge after ``core_rst_n`` rises, their ``core_clk`` side performs it and still answers after the
request has dropped. That answer can end your next access with the dropped access's data. With the port's
two-edge synchronizers this needs a ``reg_rst_n`` pulse that spans no ``reg_clk`` edge, and such a pulse
can end before ``core_rst_n`` rises (runs/rev4-tests). On the layouts of releases 1.0 to 1.5, which carry
revisions 1 to 3, keep ``reg_rst_n`` high inside a core reset while an access is in flight, or hold it low
for at least one ``reg_clk`` cycle. The rule given up to release 1.5, not to hold ``reg_rst_n`` low across
the release of ``core_rst_n``, does not cover such a short pulse.


Scan
----

In shift mode ``scan_en`` is high and both clocks run at 100 MHz. The eight chains run from ``scan_in[k]``
to ``scan_out[k]``, and every flip-flop but the reset synchronizers is on a chain. The library's scan flip-flop
has only an inverted output, so chains 0 to 5 (1,979 flip-flops each) invert their data and chains 6 and 7
(1,978 each) do not. ``scan_en`` must be low in functional mode,
where ``scan_out`` has no meaning.

Revision 5's layout has chains of its own, 17,798 flip-flops in all: chains 0 to 5 (2,225 each) invert their
data, and chains 6 and 7 (2,224 each) do not. Chain 7 ends on the ``reg_clk`` flip-flops as before.

Revision 2 keeps the chains of revision 1 unchanged. Its nine new flip-flops (``FIRST_ERROR.index`` and
each lane's index of the fragment checked last) are not on a chain, so they can't be loaded or observed by
shift.
