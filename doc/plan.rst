Alkaid-ROB plan
===============

Alkaid-ROB is the egress fragment reassembly and ordering engine of the network processor. It takes packet
fragments from sixteen core-cluster ports, waits until every fragment of a packet has arrived, and sends the
packets of each ordering group to the traffic manager in sequence order, one 320-bit chain descriptor per
packet. The chip carries four engines, one for each 400 Gb/s egress pipe. The block is built in ASAP7 at
800 MHz, with about 50,000 standard cells and 22 SRAM macros, and the design is flat. You will find the
ports, the descriptor formats and the registers in the interface specification.

Function
--------

Each port carries a 72-bit fragment descriptor on a valid/ready handshake. A fragment is written into its
port's FIFO, steered to one of two lanes by handle bit 0, and checked against its packet's context. Its
buffer index and length go into a fragment slot. When a packet is complete, its completion goes to the
ordering unit, which holds it in its group's eight-entry window until every earlier sequence of the group
has left. The release unit then reads the packet's slots in parallel, compacts them in fragment order and
drives the chain descriptor.

With packets of four fragments the engine accepts two fragments per cycle (one per lane) and releases one
packet every two cycles. The cores keep at most eight packets of a group in flight, which the window relies on.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - 40 ps
     - 8 ps
   * - ``reg_clk``
     - 5.0 ns (200 MHz), asynchronous to ``core_clk``
     - 10 ns
     - 150 ps
     - 8 ps

Timing is signed off at SS (0.63 V, 100 C) with 5% on-chip variation, and hold also at FF. In shift mode
``scan_en`` is held at 1 and both clocks run at 100 MHz. Each clock has its own reset, ``core_rst_n`` and
``reg_rst_n``, active low, asserted asynchronously and released through a synchronizer in its own domain.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Contents
   * - ingress FIFO
     - ``rob_ingress_fifo``
     - ``u_fifo_0`` to ``u_fifo_15``
     - ``FIFO_DEPTH`` entries of 72 bits, each entry behind its own clock gate. ``in<N>_ready`` comes from
       a flip-flop.
   * - pre-select
     - ``rob_preselect``
     - ``u_preselect_west`` (ports 0 to 7), ``u_preselect_south`` (ports 8 to 15)
     - one candidate register per lane, loaded round-robin from the port heads of that lane
   * - lane merge
     - ``rob_lane_merge``
     - ``u_merge_0``, ``u_merge_1``
     - takes one candidate per cycle from whichever side has one, alternating only when both have one
   * - lane
     - ``rob_lane``
     - ``u_lane_0``, ``u_lane_1``
     - two-entry input queue, two context SRAMs, the checks, the 256-bit pending vector, slot and
       completion credits
   * - slot bank
     - ``rob_slot_bank``
     - ``u_slot_bank_0``, ``u_slot_bank_1``
     - eight slot SRAMs, a write queue of ``SLOT_QUEUE_DEPTH`` for each, read forwarding from the queues
   * - ordering unit
     - ``rob_order``
     - ``u_order``
     - completion intake queues, two group SRAMs, the group update and release decision, memory clearing
       after reset
   * - release unit
     - ``rob_release``
     - ``u_release``
     - request queue, slot reads, masking, byte count, a four-entry output buffer
   * - register bridge
     - ``rob_csr_bridge``
     - ``u_csr_bridge``
     - the ``reg_clk`` side of the handshake and the crossing into ``core_clk``
   * - registers
     - ``rob_csr``
     - ``u_csr``
     - configuration, status, first-error capture, counters
   * - wrappers
     - ``rob_sram_slot``, ``rob_sram_rf``, ``rob_clock_gate``, ``rob_sync``, ``rob_reset_sync``
     -
     - the macros, the clock-gate cell and the synchronizers, which stand nowhere else

.. list-table:: Parameters
   :header-rows: 1

   * - Parameter
     - Value
     - Sets
   * - ``FIFO_DEPTH``
     - 6 (2 to 6)
     - entries per port FIFO, set at the first synthesis to come nearest 50,000 cells (runs/synth-01)
   * - ``SLOT_QUEUE_DEPTH``
     - 6, in revision 5 4
     - write queue entries and slot credits for each slot SRAM. Four entries gave 1,642 fragments per
       1,000 cycles in the workload run, because the credits also cover writes still in the pipeline.
       Revision 5 counts the credits apart and holds release reads while a queue is full (Revision 5).
   * - ``SLOT_CREDITS``
     - 7, revision 5 only
     - slot credits for each slot SRAM
   * - ``COMPLETION_QUEUE_DEPTH``
     - 6
     - completion intake entries and completion credits for each lane
   * - ``RELEASE_QUEUE_DEPTH``
     - 3
     - release request entries and release credits
   * - ``OUTPUT_DEPTH``
     - 4
     - output buffer entries and output credits

Pipeline and latency
--------------------

Each lane takes one fragment per cycle. Cycle 0 is the rising edge that takes a packet's last fragment at
its port. The table holds for a packet whose group has nothing earlier outstanding, in an otherwise idle
engine, with its fragments taken no faster than one per cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Step
   * - 0
     - FIFO
     - fragment written into the port FIFO
   * - 1
     - pre-select
     - FIFO head selected into the lane's candidate register
   * - 2
     - lane merge
     - candidate moved into the lane's input queue
   * - 3
     - lane, stage A
     - slot credit and completion credit taken, context read issued (bank handle bit 1, address handle
       bits 8 to 2)
   * - 4
     - lane, stage B
     - context data merged with the forwarded context, checks, context write-back, slot write and
       completion registered
   * - 5
     - slot bank, ordering unit S1
     - slot write enters its SRAM or its write queue. Completion popped and group record read issued.
   * - 6
     - ordering unit S2
     - group record update, release decision, release request registered
   * - 7
     - release unit
     - slot reads issued for fragments 0 to last, pending bit clear sent to the lane
   * - 8
     - release unit
     - slot data with queue forwarding, lane select, entries above the last index zeroed, registered
   * - 9
     - release unit
     - byte count and chain descriptor formed, written into the output buffer
   * - 10
     - release unit
     - ``out_valid`` high

The specification's limit is 12 cycles, so one or two register stages can be added where timing needs them.
Fragments of one packet share a lane, which checks one per cycle, so n fragments taken in the same cycle
leave after n + 9 cycles. For n = 1 both rules give 10.

.. list-table::
   :header-rows: 1

   * - Event
     - Fragments one per cycle
     - n fragments taken together
   * - last fragment taken
     - 0
     - 0
   * - last fragment in stage A
     - 3
     - n + 2
   * - completion registered
     - 4
     - n + 3
   * - group record read
     - 5
     - n + 4
   * - release decision
     - 6
     - n + 5
   * - slot reads
     - 7
     - n + 6
   * - ``out_valid`` high
     - 10
     - n + 9

In the workload (even ports send even handles, odd ports odd ones, four fragments a packet) each lane
writes one slot per cycle and releases a packet every four cycles. Each slot SRAM of indices 0 to 3 then
sees a quarter of a write and a quarter of a read per cycle on average, and the write queues absorb the
bursts in which a lane's ports fall into step and write one SRAM for eight cycles in a row.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Instances
     - Address
     - Word
   * - fragment slots
     - ``fakeram7_256x34``
     - 16
     - ``u_slot_bank_L/u_sram_I``, lane L, fragment index I
     - handle bits 8 to 1
     - length (16) above buffer index (18)
   * - packet contexts
     - ``fakeregfile_128x64``
     - 4
     - ``u_lane_L/u_context_B``, bank B = handle bit 1
     - handle bits 8 to 2
     - context word, 38 of 64 bits
   * - ordering groups
     - ``fakeregfile_128x64``
     - 2
     - ``u_order/u_group_0`` (record bits 63 to 0), ``u_order/u_group_1`` (bits 121 to 64)
     - group
     - group record, 122 of 128 bits

A slot SRAM gives its read data in the cycle after the read. A register file takes one read and one write
per cycle, with ``rclk`` and ``wclk`` both on ``core_clk`` and the write mask all ones. The design never
relies on a read and a write of one register-file address in the same cycle, and the macro models return
unknown data in that case so that a test would show it. A slot SRAM takes a read or a write in a cycle,
never both.

.. list-table:: Context word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - bitmap
     - fragment indices taken
   * - 10:8
     - last
     - last index, valid when ``last_known`` is set
   * - 11
     - last_known
     - the last fragment has been taken
   * - 18:12
     - group
     - ordering group of the open or closed packet
   * - 36:19
     - sequence
     - sequence of the open or closed packet
   * - 37
     - closed
     - the packet completed, and group and sequence are those of the completed packet
   * - 63:38
     -
     - zero

A context is empty when all its bits are zero, open when its bitmap is not zero, and closed when
``closed`` is set. A completed packet's context is written closed at once, with its bitmap zero.

.. list-table:: Group record
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 17:0
     - expected
     - the next sequence E to leave
   * - 25:18
     - held
     - window bitmap, bit S modulo 8 for a held packet of sequence S
   * - 26 + 12i + 8 : 26 + 12i
     - handle i
     - handle of the held packet in window entry i (i = 0 to 7)
   * - 26 + 12i + 11 : 26 + 12i + 9
     - last i
     - its last index

The pending vector of each lane is 256 flip-flops, one per slot address. A bit is set when its packet
completes and cleared when the packet is released or dropped.

Hazards
-------

Context forwarding
~~~~~~~~~~~~~~~~~~

In each cycle stage A reads the context for the next fragment while stage B writes the context of the one
before. When both carry the same handle, the read cannot see the write, so stage B takes the word it wrote in
the previous cycle in place of the SRAM data. A read one cycle later sees the SRAM's new contents, and stage B
never stalls, so a one-cycle forward covers every case.

Group forwarding
~~~~~~~~~~~~~~~~

The completion update, the check of the expected sequence and the release decision close in S2 in one cycle,
so the same group can be processed on consecutive cycles. S2 keeps the last record it wrote in an update
register. When an event's group equals that register's group, S2 takes the register in place of the SRAM
data, which covers a read in the cycle of the write and any event that waited while S2 stalled. When the
next expected sequence is already held, S2 sets ``again`` and processes the same group from the register in
the next cycle with no read, releasing one packet per cycle through a run. An event already in S2 then waits
with its data held.

Slot conflicts and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

A release read always wins its slot SRAM. Revision 5 holds a read while a slot SRAM that it reads has four
queued writes (Revision 5, Slot credits and release reads). A slot write goes straight into its SRAM when the
SRAM has no read and its queue is empty, and into the queue otherwise. The queue drains one entry in each cycle without a
read, in order. A read returns the youngest queued write to its address, captured in the read cycle, in
place of the SRAM data.

No unit boundary uses a combinational ready. Each uses a registered ready or a credit counter.
``in<N>_ready`` is registered and high when the FIFO will have an entry free in the next cycle and ingress is
open. A lane's ready is registered and high when its input queue has space for another fragment. The credits
are these.

.. list-table::
   :header-rows: 1

   * - Credit
     - Count
     - Taken
     - Returned
   * - slot credit, one counter per slot SRAM
     - ``SLOT_QUEUE_DEPTH``
     - checked at stage A, which keeps one back for the fragment in stage B, and spent at stage B by a
       stored fragment
     - when the write reaches the SRAM array
   * - completion credit, one counter per lane
     - ``COMPLETION_QUEUE_DEPTH``
     - checked at stage A like the slot credit, and spent at stage B by a completing fragment
     - when the ordering unit pops the completion, usable in the cycle it comes back
   * - release credit
     - ``RELEASE_QUEUE_DEPTH``
     - S2 step that sends a release or drop request
     - when the release unit frees the request entry
   * - output credit
     - ``OUTPUT_DEPTH``
     - when the slot reads issue
     - when a beat leaves at the output

Stage A stalls until the fragment's slot SRAM and the lane's completion queue both have a credit. A slot
write therefore always enters its SRAM or its queue in cycle 5, and the queue never overflows.

Completion after the slot write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A completion is sent in the same cycle in which the slot write of the packet's last checked fragment enters
its SRAM or its queue, and every earlier fragment's write entered before. When the release reads two cycles
later at the earliest, every fragment of the packet is in its SRAM or in a queue, and the read takes queued
data for its address. A completion can never overtake a write of its own packet.

Late fragments and the closed context
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While a completed packet waits for release, its pending bit is set and any fragment of its handle is late. The
release clears the bit at the end of the cycle in which its reads issue, and a fragment in stage B in that
cycle still sees the bit set. After the release the context stays closed with the released packet's group and
sequence, and a fragment with another group or sequence opens a new packet. Once a packet is open, a fragment
whose group or sequence differs from the open packet's is late too. A packet dropped by the ordering unit
clears its pending bit over the release path, or its handle would stay busy. The interface specification
gives the rule, and the limit of revisions 1 to 4, under Errors. Revision 5 adds the group window check
(Revision 5).

Errors
~~~~~~

Stage B applies the checks in the order of the interface specification, section Errors, and the first rule
that applies decides. A duplicate or late fragment writes nothing and returns its credits. A completed packet
whose distance from the expected sequence, modulo 2\ :sup:`18`, is 8 or more, or whose window entry is taken,
is dropped in S2 as a late packet, and its group does not advance. Each event reaches the registers as the
interface specification describes.

Back-pressure
~~~~~~~~~~~~~

With ``out_ready`` low the output buffer fills and the release unit holds its requests for lack of output
credits. The release queue then fills and S2 stalls for lack of release credits, S1 stops popping, the
completion queues fill and stage A stalls for lack of completion credits. The lanes' input queues fill, the
merges and pre-selects hold their candidates, the FIFOs fill and ``in<N>_ready`` falls. Because a slot read
issues only with an output credit, data in flight from the SRAMs always has an output entry to go to, and
queued slot writes drain while release is stopped.

Reset
~~~~~

Outside the reset synchronizers every reset is synchronous, taken from ``rob_reset_sync``, because no ASAP7
scan flip-flop has an asynchronous reset. Only control state is reset, not the wide data registers. After
``core_rst_n`` is released, the lanes and the ordering unit write zero to all 512 contexts and 128 group
records together in 128 cycles. ``init_done`` then opens the FIFOs, and register accesses work throughout the
clearing.

``in<N>_ready``, ``out_valid`` and ``csr_ack`` are gated by their domain's synchronized reset after the flip-
flop, so that no handshake completes at the edge where reset is asserted. ``core_rst_n`` is also synchronized
into ``reg_clk``, where it holds ``csr_ack`` low. A ``csr_req`` that is high after either reset is taken as
one new access, which starts once the crossing is idle and is always acknowledged. What each reset does at the
ports is in the interface specification, section Reset.

Clock gates
~~~~~~~~~~~

Every gate's enable is ORed with its domain's synchronous reset, so that registers behind a closed gate still
see the reset. Otherwise a closed gate on the output buffer would keep ``out_valid`` high, with a stale
descriptor, through a core reset.

Clocks and scan
---------------

``core_clk`` enters at the middle of the north edge, on M7. Its trunks route on M6 and M7 over the slot rows
and spread over the block, and the clock gates hang on the tree's leaf buffers. The tree reaches 15,752
flip-flops, the 60 spare flip-flops and the 22 macros. The clock targets are measured at SS over every flip-flop and macro clock pin by
``scripts/clock_report.tcl``, because sign-off's own clock figures leave out the macros' pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - insertion delay, root to trunk taps
     - at most 230 ps
   * - insertion delay, tap through a gate and the leaf buffers
     - at most 135 ps
   * - insertion delay, total
     - at most 350 ps (330 ps planned, 20 ps margin)
   * - skew over flip-flop and macro clock pins
     - at most 80 ps

Clock gates are ``ICGx2_ASAP7_75t_L`` behind ``rob_clock_gate``, with SE on ``scan_en``. There is one gate
for each FIFO entry (64 at ``FIFO_DEPTH`` 4), one for each output buffer entry and one for each counter. Gated
nets are listed to the tree builder so that gated and free branches are balanced, and clock buffers are LVT.
If the entry gates still break the skew budget, each FIFO falls back to a single gate.

The SRAM clock pins are taken off the net before clock tree synthesis and hung on the register tree after
it, at leaf level, so that each macro is clocked within the skew budget of the flip-flops it talks to.
``reg_clk`` gets a small tree of its own under the same layer rule.

The routed tree does not end its trunks at taps with one gate each. The tree builder makes one tree from the
``core_clk`` port and hangs the 105 gates on some of its leaf buffers, four or five buffers below the port.
Each gate drives a tree of its own, one or two buffers deep, to its flip-flops. The 7,460 flip-flops without
a gate (the 60 spares among them) and the 22 macro clock pins hang six to eight buffers below the port on the same tree, balanced
against the gated branches. The first part of the budget is therefore measured from the port to each gate's
clock input, and the second from there to each gated flip-flop. ``scripts/clock_report.tcl`` reports both
parts and the ungated pins apart, at SS with extracted parasitics and without derates.

.. list-table:: Clock split on the routed layout of runs/signoff-04
   :header-rows: 1

   * - Part
     - Pins
     - Budget
     - Measured
   * - port to clock gate inputs
     - 105 gates
     - at most 230 ps
     - 159.5 to 209.1 ps, spread 49.6 ps
   * - gate clock input to gated flip-flop
     - 8,352 flip-flops
     - at most 135 ps
     - 54.5 to 107.0 ps, spread 52.5 ps
   * - port to gated flip-flop
     - 8,352 flip-flops
     - at most 350 ps
     - 248.8 to 267.5 ps, spread 18.7 ps
   * - port to ungated flip-flop
     - 7,460 flip-flops
     - at most 350 ps
     - 245.7 to 265.4 ps, spread 19.7 ps
   * - port to SRAM clock pin
     - 22 macros
     - at most 350 ps
     - 244.6 to 278.5 ps, spread 33.9 ps

The two parts do not add up along one path. The tree builder balances every gated flip-flop against the
free ones, so a gate that the tree reaches early gets the longer tree below it. The second part must
therefore cover the planned arrival at the flip-flops, at most 270 ps, less the earliest arrival at a gate
input. The builder hangs gates three to five buffers below the port; three buffers below it the earliest
gate input is about 135 ps at SS (137.5 ps on the 900 MHz grade's layout, runs/grade-03, against 159.5 ps
four buffers below on release 1.1's). That gives 135 ps, the budget of the second part. The plan first gave
100 ps, which the closure layout missed by 9.6 ps (54.1 to 109.6 ps in runs/signoff-03), and then 120 ps,
derived from a gate four buffers below the port, which the 900 MHz grade's tree, with a gate three buffers
below it, missed by 4.2 ps (59.3 to 124.2 ps); both times the total and the skew stayed well inside their
limits. The split is therefore derived from the shallowest gate that the tree builder uses, and the tree is
left as built. The first part keeps its 230 ps, and the total of 350 ps and the skew of 80 ps are the
specification's and bound every pin on their own. The whole insertion delay, 278.5 ps with 33.9 ps of skew
over all pins, stays within the 330 ps planned.

Every flip-flop except the reset synchronizers' is swapped for ``SDFH`` after the floorplan and stitched
after global placement into eight chains, from ``scan_in[k]`` to ``scan_out[k]``, that differ by at most one
flip-flop in length. That is about 1,980 flip-flops a chain. The flip-flops are ordered by the net on their
clock pins, and the groups follow a serpentine over the core. Once the tree is built the chains are stitched
again in the same way, so that consecutive flip-flops share a leaf buffer or clock gate and a link between
them meets hold without a buffer. The ``reg_clk`` flip-flops close chain 7 behind a lockup latch clocked
by ``core_clk``, inserted as ``DLLx1_ASAP7_75t_L`` and resized by the timing repair. The two stages of each
synchronizer stand next to each other in their chain, so that a first stage drives nothing but its second
stage, and no chain ends on a first stage. The scan flip-flop has only an inverted output, so a chain of odd
length inverts its data and one of even length does not. ``scan_en`` gets a buffer tree of its own.

Floorplan
---------

The floorplan follows the data flow from the ingress pins on the west and south edges, through the FIFOs and
lanes in the west, to the slot rows in the north-east and the ordering and release units and the output pins
on the east edge.

.. code-block:: text

    north  csr, scan, resets          core_clk
   +--------------------------+---------------------------------------------+
   | FIFOs 0-7, west          | slot row, lane 0   [MY][R0] x 4             |
   | pre-select               |                                             |
   | context RAMs, lane 0     |---------------------------------------------|
   | lane 0, lane merges      | slot row, lane 1   [MY][R0] x 4             |
   | context RAMs, lane 1     |                                             |
   | lane 1                   |---------------------------------------------|
   |                          | ordering unit, group RAMs,     release,     | east
   |                          | slot write queues              output       | out_*
   | FIFOs 8-15, south pre-select                              buffer       |
   +------------------------------------------------------------------------+
     south in8-15 (x 0 to 130 um)

Outline
~~~~~~~

Utilization is counted as standard-cell and macro area over the core, and starts at 50%. The outline is
recomputed from the synthesized netlist and frozen at RTL freeze. The first estimate of about 6,700 um² of
cells after scan gave a core of 196.02 x 146.88 um, on which the full netlist placed at 60.6%
(runs/place-02), so the outline below is derived from the synthesized netlist instead.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - slot SRAMs
     - 6,001 um²
     - 16 x 8.93 x 42.0 um
   * - context and group SRAMs
     - 1,685 um²
     - 6 x 8.36 x 33.6 um
   * - macros
     - 7,686 um²
     -
   * - standard cells after scan
     - 8,929 um²
     - 7,773 um² at synthesis (runs/synth-01, ``FIFO_DEPTH`` 6) and 0.073 um² more for each of the
       15,836 flip-flops when the scan swap puts in ``SDFH``
   * - core area
     - 33,230 um²
     - (8,929 + 7,686) / 0.50
   * - core height
     - 157.95 um, 585 rows of 0.27 um
     - square root of 33,230 x 3 / 4 = 157.9 um, rounded to whole rows
   * - core width
     - 210.6 um, 3,900 sites of 0.054 um
     - 157.95 x 4 / 3, which is a whole number of sites
   * - die
     - 214.92 x 162.27 um
     - a margin of 2.16 um (8 rows) on every side

The flip-flop estimate counts 4,740 in the FIFOs, 300 in the pre-selects, 1,500 in the lanes (the pending
vectors are 512 of them), 3,340 in the slot write queues and their forwarding registers, 520 in the ordering
unit, 1,790 in the release unit (the output buffer is 1,280) and 440 in the registers and the bridge.
If you change ``FIFO_DEPTH``, each step moves 1,152 flip-flops, about 420 um².

.. list-table:: Measured figures
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - standard cells
     - about 50,000
     - 49,206 at synthesis (runs/synth-01)
   * - flip-flops
     - about 12,600 at ``FIFO_DEPTH`` 4 and queues of four
     - 15,836 at ``FIFO_DEPTH`` 6 and queues of six (runs/synth-01)
   * - standard-cell area after scan
     - about 6,700 um²
     - 9,790 um² after global placement, with port buffers and repair (runs/place-02)
   * - utilization
     - 50%
     - 52.5% after global placement (runs/place-02)

Sign-off's utilization figure counts tap cells as well. The padding rule below adds two sites (0.029 um²)
to every cell with five or more signal pins, about 370 um² for the scan flip-flops alone. Padding is not
counted in utilization, and the placement density of 0.55 leaves room for it.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit e59963a, the last commit that changed ``rtl/`` or ``models/``. The first whole
sign-off of the routed design (runs/route-08) called for no RTL change: its only functional miss was a
mutant that a better bench run now catches. The frozen outline is the one derived above from the
synthesized netlist with scan, a 4:3 core of 210.6 x 157.95 um (33,264 um²) in a die of 214.92 x 162.27 um
(34,875 um²). From here on, a change to the RTL needs a reason from a report, a review or a failing test,
named in its commit.

Macros
~~~~~~

A macro's signal pins all stand on its west edge on M4, so R0 faces its pins west and MY faces them east.
Macros are placed in R0 or MY only, on the placement grid, with every origin on a row boundary and a halo of
2 um.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - slot SRAMs, lane 0
     - north row of the slot block, flush with the north edge to within a row
     - four pairs, MY then R0
   * - slot SRAMs, lane 1
     - south row of the slot block
     - four pairs, MY then R0
   * - context SRAMs, two per lane
     - west of the slot rows, beside their lane's pipeline
     - MY, pins facing east
   * - group SRAMs
     - south of the slot rows, beside the ordering unit
     - MY, pins facing east. In R0 the pins of a register file meet the end-of-line keep-outs of its own M4
       straps, which the router could not clear (runs/route-01)

Each slot row is four mirrored pairs whose pins face a 10 um channel between them, with 4 um between pairs.
A row is 4 x (8.93 + 10 + 8.93) + 3 x 4 = 123.4 um wide. Macro origins sit on every eighth row boundary,
where the rows meet the M4 tracks of the macro pins, so the two rows stand 5.52 um apart and make a block of
about 124 x 90 um in the north-east. Each register file is moved east by whole sites until an M5 track lies
16 to 22 nm east of its pin column, because a via on a nearer track reaches past the pin towards the ends of
the macro's own supply straps (runs/route-02). The
channels carry the address, data and hold buffers of each pair, since the macro inputs need 50 ps of hold at
every corner. The release reads and the output bus cross the macros on M5 to M7.

Pins
~~~~

Pins stand on the die edge, on the preferred-direction layer of the edge, and off the reserved M7 tracks.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span
     - Pitch available
     - Layer and pitch used
   * - west
     - ``in0`` to ``in7``, 8 x (1 + 72 + 1)
     - 592
     - 157.95 um
     - 0.267 um
     - M4, every fifth track (0.240 um), 142.1 um
   * - south
     - ``in8`` to ``in15``, 8 x (1 + 72 + 1)
     - 592
     - western two thirds, 140.4 um
     - 0.220 um
     - M5, every fourth track (0.192 um), 113.7 um
   * - east
     - ``out_valid``, ``out_desc``, ``out_ready``
     - 322
     - below the slot block, about 56 um
     - 0.174 um
     - M4, every third track (0.144 um), 46.4 um
   * - north
     - register port (79), ``core_clk``, ``reg_clk``, ``core_rst_n``, ``reg_rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 100
     - west of the slot block, about 68 um, and the middle of the edge for ``core_clk``
     - 0.68 um
     - M5, clock ports M7

The east edge is the tightest. Its 322 pins take every third M4 track, which leaves two free tracks between
neighbouring pins for pin access. ``core_clk`` and ``reg_clk`` enter on M7, on the track after a reserved
track, so each clock net is on the trunk layers from the edge on. The rule report accepts a clock trunk's
shape below M6 only within 0.5 um of a pin shape of a cell on that net. That distance covers the via stack
from a pin under one of the M6 strap pairs (0.672 um tall) to the first free M6 track beside it.

Yield rules
-----------

A rule script in the flow reads the installed kit and applies three rules. The rule report on the routed
database counts the violations of each and must read zero. It is shown to fail once on a bad input kept in
``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - Rule
     - How it is applied
   * - clock nets above the leaf buffers route on M6 and M7
     - a layer range of M6 to M7 on every clock net that drives no flip-flop, latch or macro clock pin, set
       before global routing
   * - one site of padding on each side of every cell with five or more signal pins
     - cell padding before global and detailed placement
   * - every fourth M7 track across the block stays free
     - routing blockages on those tracks, for signals, clocks and power vias alike

Signals route on M1 to M7, and M8 and M9 carry only power.

Spare cells
-----------

Spare cells let a later fix change only the metal layers, so that the four copies keep their base layers.
The set is sized for one 20-gate change anywhere in the core, built from the functions that the design
itself uses. The synthesized netlist is mostly AND-OR gates (9,002 ``AO32``, 4,558 ``AO21`` and 3,471
``OA332``), inverters (8,785), ``NAND2`` (1,111) and flip-flops (15,830). A small fix usually adds a term to
a condition, inverts or selects a signal, compares two bits or holds a value for a cycle, so each cluster
holds the following cells, all LVT like the flip-flops. The library has no multiplexer, so ``AO22`` with an
inverter on the select serves as one.

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - Per cluster
   * - inverter
     - ``INVx2``
     - 4
   * - buffer
     - ``BUFx2``
     - 2
   * - NAND and NOR
     - ``NAND2x1``, ``NOR2x1``
     - 3 each
   * - AND-OR-invert and OR-AND-invert
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``
     - 2 each
   * - AND-OR
     - ``AO21x1``
     - 2
   * - multiplexer (with an inverter)
     - ``AO22x1``
     - 2
   * - exclusive OR and NOR
     - ``XOR2x1``, ``XNOR2x1``
     - 1 each
   * - flip-flop
     - ``DFFHQNx1``
     - 2
   * - tie to 0
     - ``TIELOx1``
     - 4, one for each 16 inputs

A cluster holds 24 gates and two flip-flops, so the nearest cluster serves a 20-gate change whose mix it
holds, and a change that needs more of one function takes the rest from the next cluster, one grid pitch
away. The clusters stand on a 6 by 5 grid over the core, 35.1 um by 31.6 um. A point of the core is at most
17.6 + 15.8 = 33.4 um from the centre of its grid cell. A wire of 40 um on M4 adds about 8 fF, some 20 to
30 ps behind an x1 driver at SS, which a fix off the critical paths can take.

Where a grid cell's centre falls on the SRAM field, its cluster goes to the nearest free place, which is in
the channel between the two rows of slot SRAMs or beside the field. No cluster stands within 4 um of a
macro's pin side beyond its halo, so the 10 um channels between facing pin sides stay free of spares. Those
channels hold the SRAMs' address, data and hold buffers, and a cluster between the two group register files
cost the group update path 56 ps of setup in a trial (runs/signoff-04). The cells in the pin channels are
therefore farther from a cluster, and the limit is 55 um from any standard cell to the centre of the
nearest cluster, about 30 to 40 ps of wire. The layout of runs/signoff-04 reaches 51.6 um at worst. The 30
clusters hold 900 cells (780 gates and flip-flops and 120 tie cells), 1.5% of the placed cells and 1% of the
cell area.

The clusters are placed by ``flow/spare_cells.tcl`` after global placement and the placement repair, just
before detailed placement, so no optimization step sees them before they are kept. Each cluster is laid out
in four rows at its place, clear of the macro halos and of the other clusters, and detailed placement then
legalizes it. Every input is tied low, every output is left open, and each spare and each tie net is marked
dont-touch, so timing repair and the hold ECO leave them alone. ``AOI22x1`` and ``AO22x1`` have five signal
pins and keep their site of padding on each side like any other such cell.

The flip-flops hang on the ``core_clk`` root net before the tree is built, so the tree builder gives them an
ungated leaf like any register, and they are marked dont-touch only once the tree stands, because the tree
builder stops on a kept sink. A fix that uses one finds it clocked. The spare flip-flops are not scan
flip-flops and stand in no chain, so a register added by a fix is not scanned. ``make spares`` lists every
spare with its place and checks the count, the ties, the open outputs, the clock and the 55 um reach.

A grade can give the clusters nearest one block more cells. ``SPARE_NEAR_BLOCK`` names the block's instance,
``SPARE_NEAR_CLUSTERS`` the number of clusters, and ``SPARE_NEAR_EXTRA`` the cells that each of them gains, in
the form of ``SPARE_CLUSTER``. The near clusters are those whose grid cells have their centres nearest the
mean place of the block's cells, measured along the axes. A grid cell is used rather than the cluster's own
place, because a wider cluster can move itself and its neighbours. A near cluster is made wider, so it keeps
its four rows, and the placement stops when its cells would need a fifth. ``make spares`` finds the block's
mean place again on the layout, lists the near clusters with their distances and checks their counts. The
settings are unset for release 1.1, whose layout they leave unchanged.

Register map revision 2
-----------------------

Revision 2 of the register map (doc/interface.rst) is made on the routed layout of release 1.1 by a change
of the metal layers alone, so that the four copies keep the base layers of release 1.1. rtl/, tb/ and the
flow scripts of release 1.1 stay as they are, and ``make`` still builds and signs off release 1.1. The RTL,
bench and reference model changes are patches in eco/, which ``make eco-source`` applies to a copy under
build/rev2/src.

Finding the patch
~~~~~~~~~~~~~~~~~

The patched RTL is synthesized with the release's own settings (49,518 cells, 15,845 registers, 9 more than
release 1.1). ``eco/find_patch.py`` then simulates the routed netlist of release 1.1 and the new netlist from
the same random values on every register output, SRAM output and input port, and compares every register
input, SRAM input, clock-gate enable and output port by name. Six registers differ (``ID`` in
``read_data`` bits 0 and 1, ``FIRST_ERROR.index`` in ``read_data`` bits 9 to 11, and the reset value of
``CONTROL.ingress_enable``) and nine are new (``FIRST_ERROR.index`` and the index at each lane's event
stage).

A changed register keeps its old input and gets an exclusive OR with the difference of the two functions,
where up to three existing nets give that difference as a product. The difference and the nets are
computed over every assignment of the leaves that the two functions read (15 to 20 leaves here), so a
match is exact. ``ID`` takes the decode of address 0 and the access strobe, ``FIRST_ERROR.index`` the
decode of address 3, the strobe and the new register, and ``ingress_enable`` the synchronized core reset.
A new register's input cone is copied from the new netlist down to nets that the layout already has.

The patch reads only nets that release 1.1 routes on M1 to M4, and the spares whose tie nets stay there.
It is mapped onto the spare gates alone with one unit of area a cell, and each gate and flip-flop takes
the nearest free spare of its kind to the mean place of what it connects to.

.. list-table:: Spares taken by revision 2 (build/rev2/spares_used.rpt)
   :header-rows: 1

   * - Registers fed
     - Spares
     - Clusters
   * - ``ID`` (``read_data`` bits 0 and 1)
     - 2 ``XNOR2x1``, 1 ``NAND2x1``
     - 24, 25
   * - ``FIRST_ERROR.index`` read back (``read_data`` bits 9 to 11)
     - 3 ``XOR2x1``, 3 ``NOR2x1``, 1 ``NAND2x1``, 1 ``INVx2``
     - 18, 19, 24, 25
   * - ``CONTROL.ingress_enable`` reset value
     - 1 ``XOR2x1``
     - 24
   * - ``FIRST_ERROR.index`` (3 flip-flops with hold muxes)
     - 3 ``DFFHQNx1``, 4 ``NOR2x1``, 3 ``OAI21x1``, 2 ``AOI21x1``, 1 ``AO21x1``, 1 ``NAND2x1``, 4 ``INVx2``
     - 19, 24, 25
   * - lane event index (3 flip-flops a lane)
     - 6 ``DFFHQNx1``, 6 ``INVx2``
     - 13, 14, 18, 19, 25

In all the change takes 33 gates and 9 flip-flops from six clusters: 11 ``INVx2``, 7 ``NOR2x1``, 3
``NAND2x1``, 3 ``OAI21x1``, 2 ``AOI21x1``, 1 ``AO21x1``, 4 ``XOR2x1``, 2 ``XNOR2x1`` and 9 ``DFFHQNx1``.
The new flip-flops sit on the ungated core_clk leaves of their clusters, so a register that holds its value
gets a hold multiplexer from the gates, and the clock tree keeps its sinks. They are not scan flip-flops and
join no chain.

Layers
~~~~~~

The router routes every touched net anew, and a net whose old wiring is kept while it gains a pin is routed
anew too as soon as its wiring lies above the router's top layer. The touched nets are therefore routed in
a session of their own, with every other net held as special wiring, and spliced into the layout. They
route clean with M3 as the top layer. The register outputs that the patch reads carry M4 wire in release 1.1,
which goes with their old wiring, so the change alters M1 to M4 and the vias V1 to V3, and M4 and V3 only
by removal. M5 to M9 and V4 to V9 are those of release 1.1: M6 and M7 carry the clock trunks and the
reserved M7 tracks, M8 and M9 the supplies.

A change rewires at most one new net for each gate and flip-flop it takes, the layout nets that it reads,
the old inputs of the registers it changes, and four tie nets for each cluster it uses. For revision 2 that
is 33 + 9 + 21 + 6 + 4 x 6 = 93 nets, the ceiling of its sign-off configuration.

What is left
~~~~~~~~~~~~

The six clusters near the register block and the lanes keep 114 of their 156 gates and flip-flops. Clusters
24 and 25, next to the register block, have no exclusive OR gate left and 1 of their 4 flip-flops, and
clusters 18 and 19 have no exclusive OR gate left either. A second change of this size in the register block
would take its exclusive OR gates from clusters 26, 12 and 20, 55 to 65 um from the block, about 30 to 45 ps
of wire at SS, and most of its flip-flops from clusters 18, 26 and 12. Over the whole core 738 of
the 780 gates and flip-flops stay free. A change that needs many exclusive OR gates or flip-flops in one
place would be served better by two of each in every cluster.

The 900 MHz speed grade, which is laid out afresh, keeps such a change next to the register block (900
MHz speed grade, Settings). ``make spares-near-case`` adds the spares with the grade's near-block settings
to the resized placement of release 1.1, checks them, and takes one extra gate out of cluster 24, which the
report must catch.

900 MHz speed grade
-------------------

The 900 MHz speed grade is the engine of register map revision 2 with ``core_clk`` at 900 MHz (1111 ps), in
the outline and with the pins of release 1.1, so that the chip can place either grade in the same spot. It is
a layout of its own with its own base layers. ``make grade-TARGET`` runs a target of this Makefile for the
grade (``GRADE=900``). It synthesizes the revision 2 sources that ``make eco-source`` writes, with the
constraints ``constraints/alkaid_rob_900_func.sdc`` and ``constraints/alkaid_rob_900_shift.sdc``, the flow
settings ``flow/config_900.mk`` and the build folder build/g900. Its sign-off configuration is
``signoff/alkaid_rob_900.toml``. Releases 1.1 and 1.2 keep their files, and their layouts are unchanged.

The floorplan, pins, macro places, power grid and clock tree come from the same scripts as release 1.1's.
The die, the core, the rows and every pin are therefore release 1.1's, and two checks hold the grade to them:
sign-off's frozen check against release 1.1's DEF (ports, pins, pin order and outline) and ``make
grade-check-abstract``, which compares the grade's LEF abstract and DEF with release 1.1's and fails on a
moved pin (``make grade-check-abstract-case``).

Budgets
~~~~~~~

The core fabric and the traffic manager keep their wire delays, so the port budgets stay the same absolute
times and the block keeps what is left of the shorter period. The bound on the crossings and on the
asynchronous inputs is one ``core_clk`` period, 1111 ps.

.. list-table:: Budgets at SS
   :header-rows: 1

   * - Path
     - 800 MHz
     - 900 MHz
     - Derivation at 900 MHz
   * - flip-flop to flip-flop, ``core_clk``
     - 1,210 ps
     - 1,071 ps
     - 1,111 ps less 40 ps of uncertainty, before the 5% derates
   * - SRAM output to flip-flop (slot reads)
     - 970 ps
     - 831 ps (estimate)
     - 1,071 ps less 240 ps of SRAM clock to output
   * - SRAM output to SRAM input (context and group updates)
     - 920 ps
     - 781 ps (estimate)
     - 1,071 ps less 240 ps and 50 ps of SRAM setup
   * - ingress input to FIFO, and flip-flop to ``in<N>_ready``
     - 560 ps
     - 421 ps
     - 1,111 ps less 650 ps of port delay and 40 ps
   * - ``out_ready`` to flip-flop, and flip-flop to ``out_valid`` and ``out_desc``
     - 760 ps
     - 621 ps
     - 1,111 ps less 450 ps of port delay and 40 ps
   * - register port, ``reg_clk``
     - 2,850 ps
     - 2,850 ps
     - unchanged
   * - ``scan_in`` and ``scan_out`` in functional mode
     - 625 ps
     - 555 ps
     - half the ``core_clk`` period each way, as in release 1.1

Every ``core_clk`` budget shrinks by the same 139 ps. Release 1.1's worst paths at 1250 ps show which paths
that takes below zero. The table gives the worst setup slack of each budget class on release 1.1's routed
layout (``make paths``, extracted, at SS) and that slack less 139 ps.

.. list-table:: Release 1.1's worst paths at 1250 ps, and at 1111 ps without a change
   :header-rows: 1

   * - Budget class
     - Release 1.1
     - Less 139 ps
   * - ingress input to FIFO register (``in13_valid`` into ``u_fifo_13.count``, behind a hold buffer on the port net)
     - +131.8 ps
     - -7.2 ps
   * - group update into ``u_order.u_group_0.u_macro/wdata_in``
     - +151.6 ps (+131.5 ps into ``wdata_in[16]`` at the flow's final report of runs/signoff-04)
     - +12.6 ps (-7.5 ps)
   * - context update into its SRAM
     - +163.1 ps
     - +24.1 ps
   * - register to ``in<N>_ready``
     - +174.3 ps
     - +35.3 ps
   * - register to ``out_valid`` and ``out_desc``
     - +204.7 ps
     - +65.7 ps
   * - release byte count into the output buffer
     - +228.0 ps
     - +89.0 ps
   * - ``out_ready`` to register
     - +282.4 ps
     - +143.4 ps
   * - slot SRAM read to register
     - +702.5 ps
     - +563.5 ps

Two classes fall short without a change, the ingress paths into the FIFO counts by about 7 ps and the
one-cycle group update by up to 8 ps, and the context update keeps only 24 ps. The others keep 35 ps or
more. Both short paths are a few gates of logic behind a port or an SRAM, and the release met them with 0.9%
SLVT cells, at a setup repair margin of 10 ps and with synthesis aimed at 1250 ps. A shortfall of under
10 ps on a few dozen endpoints is within what synthesis at the shorter period and the flow's repair recover
by sizing and by LVT and SLVT cells, so the grade's first run kept every setting of the release and was
judged by its paths (runs/grade-01).

Settings
~~~~~~~~

Only what the period and the grade's two base-layer changes call for differs from release 1.1. The grade's
first run kept every setting of the release, and its worst paths decided whether one had to move
(runs/grade-01). It met the period with 39.3 ps of setup at SS at the flow's final report, with the ingress
counts 43.9 ps and the group update 72.1 ps in hand, at the release's hold margins and with 0.9% SLVT
cells. No setting was then changed for timing.

.. list-table:: Flow settings of the grade against release 1.1
   :header-rows: 1

   * - Setting
     - Release 1.1
     - Grade
     - Why
   * - synthesis and repair target
     - 1250 ps
     - 1111 ps
     - the period, from the grade's constraints. Synthesis maps and sizes the short classes for it, which took
       the ingress counts from 7 ps short to 44 ps in hand in grade-01
   * - setup repair margin (``SETUP_SLACK_MARGIN``)
     - 10 ps
     - 10 ps
     - the repair ends every path at least 10 ps past zero, and the flow's slack was within 4 ps of sign-off's
       on release 1.1. A larger margin would only spend area and SLVT cells on paths that meet
   * - threshold voltages (``ASAP7_USE_VT``)
     - LVT, RVT, SLVT
     - LVT, RVT, SLVT
     - every flavour stays open to synthesis and repair. Both runs used 0.9% SLVT cells, far under the
       specification's 28%, so no flavour needs a limit and none needs pushing
   * - placement density (``PLACE_DENSITY``)
     - 0.55
     - 0.55
     - the outline is fixed, so the density only sets how far the placer spreads the cells. Global routing
       left no edge short of tracks in either run, and a denser placement would shorten wires that do not
       limit the period
   * - hold repair (``HOLD_SLACK_MARGIN``, ``ECO_HOLD_MARGIN``, port delay cells)
     - 10 ps, 8 ps, ``HB2xp67`` on input ports
     - the same
     - hold does not depend on the period. The margins cover the estimates' error as in release 1.1
       (runs/hold-02), and the routed grade keeps 10.2 ps at FF
   * - clock tree (``-max_skew``, buffers, layers)
     - 50 ps, LVT ``BUFx4`` to ``BUFx24``, M6 and M7
     - the same
     - the targets of 350 ps insertion and 80 ps skew do not depend on the period. The grade's tree has
       258.6 ps and 27.2 ps
   * - ``scan_in`` buffer (``SCAN_IN_BUFFER_CELL``)
     - none
     - ``BUFx2_ASAP7_75t_L`` at each pin
     - release 1.1's timing models read up to 14.3 ps more hold slack at ``scan_in[2]`` than flat timing,
       because the pin carried the long wire to the first flip-flop as a lumped load. With a buffer at each
       pin the pin's load is one cell input, and the wire is timed inside the block and its models
   * - spares near the register block (``SPARE_NEAR_*``)
     - none
     - the three clusters nearest ``u_csr`` hold two of each exclusive OR and four flip-flops
     - revision 2 emptied the exclusive OR gates and most flip-flops near the register block (What is left,
       above). The grade's clusters 25, 24 and 19 hold 6 ``XOR2x1``, 6 ``XNOR2x1`` and 12 ``DFFHQNx1``, so a
       second change of revision 2's size (4, 2 and 9 of them) finds them next to the block. A fourth,
       cluster 26, stands between the north pins and the SRAM field, where a wider cluster does not fit
       (runs/grade-02)

The die, core, rows, pins, macro places, power grid, clock layers and the yield rules are release 1.1's.
Revision 2's nine new flip-flops are synthesized with the rest, swapped for scan flip-flops and stitched, so
the grade has full scan in eight balanced chains of 15,839 flip-flops.

Results
~~~~~~~

.. list-table:: The grade's sign-off layout (runs/grade-03) against release 1.1 (runs/signoff-05)
   :header-rows: 1

   * - Figure
     - Release 1.1 at 1250 ps
     - Grade at 1111 ps
   * - setup at SS, sign-off
     - +134.9 ps
     - +80.0 ps
   * - hold at SS and FF, sign-off
     - +27.9 ps and +10.8 ps
     - +27.2 ps and +10.3 ps
   * - worst ingress count, worst group update (``make paths``)
     - +131.8 ps and +151.6 ps
     - +81.8 ps and +106.0 ps
   * - ``core_clk`` insertion and skew at SS
     - 278.5 ps and 33.9 ps
     - 271.5 ps and 31.4 ps
   * - clock gate input to gated flip-flop (plan's budget 135 ps)
     - 54.5 to 107.0 ps
     - 59.3 to 124.2 ps
   * - SLVT share
     - 0.9%
     - 1.0%
   * - workload power and leakage at TT (estimate)
     - 118.9 mW and 2.86 mW
     - 133.4 mW and 2.86 mW
   * - static drop per rail (estimate)
     - 1.55%
     - 1.74%

The grade meets the period with the release's repair margins, and its setup margin at SS, 80 ps, is what
the 139 ps shorter period leaves of the release's 135 ps once synthesis and repair at the new target have
recovered most of it. The workload power grows with the clock, 12% more for 12.5% more cycles a second,
and the leakage stays that of release 1.1 because the cells and their threshold voltages are nearly the same.
The second part of the tree, from a clock gate's input to its flip-flops, takes up to 124.2 ps, because the
tree builder hangs the earliest gate three buffers below the port (137.5 ps), where release 1.1's earliest
gate sat four below it (159.5 ps). That broke the plan's first split of 120 ps by 4.2 ps, and the split is now
derived from a gate three buffers deep, 135 ps (see Clocks and scan); the tree is not changed, and the total
and the skew stay well inside the specification's 350 ps and 80 ps.

Revision 3
----------

Revision 3 mends a fault of the register port that every earlier release carries: a core reset asserted
while the answer of an access is already in the ``reg_clk`` synchronizer of the acknowledge, with
``csr_ack`` still low, ended the access with its result from before the reset (doc/interface.rst, Core
reset). It is made by a change of the metal layers alone on the two released revision 2 layouts, release
1.2's at 800 MHz and the 900 MHz grade's. ``eco/rev3.patch`` holds the RTL and reset-check bench changes and
``eco/rev3_tb.patch`` the bench's, and ``make rev3-source`` applies them to a copy of revision 2's sources
under build/rev3/src. The targets of ``eco/rev3.mk`` serve both layouts: ``make rev3-TARGET`` starts from
revision 2's routed DEF and ``make grade-rev3-TARGET`` from the grade's, each with its own synthesis
settings and build folder.

Cause and fix
~~~~~~~~~~~~~

A core reset clears ``acknowledge`` in ``core_clk`` at once, but the two flops of its synchronizer in
``reg_clk`` can still hold the old level. The bridge ended an access at the first ``reg_clk`` edge that
saw the synchronized acknowledge, so it took ``read_data_hold`` from before the reset and set ``ack_q``.
``csr_ack`` stayed masked while the core reset's own synchronizer in ``reg_clk`` was asserted and rose after
the release with that data, while the ``core_clk`` side performed the access again for nobody.

In revision 3 the access ends only where the core reset's synchronizer in ``reg_clk`` is low
(``finish = request & acknowledge_reg & ~core_reset_reg``). The request stays up through the reset, the
``core_clk`` side performs the access again from its request synchronizer after the release, and its new
answer ends it. ``rdata_q`` still takes every answer, so one taken in the reset is overwritten at the edge
that raises ``csr_ack``. ``ID`` reads 0x524F4203. The request rule of a register-port reset is kept: it
drops the request inside a core reset, so that a request left by power-up, when both resets are low, is
never performed. Keeping the request there instead left ``request`` unknown after power-up in the four-state
reset check, and a random request would have written a random register.

Synchronizer argument
~~~~~~~~~~~~~~~~~~~~~

Let *a* be the ``core_clk`` edge at which ``acknowledge`` clears, the first after ``core_rst_n`` falls, and
*b* the edge at which the core reset releases, the second after ``core_rst_n`` rises. The fix fails only if
an acknowledge level from before *a* is sampled after ``core_reset_reg`` has released, because the first
answer after the release carries the new data: it is written three ``core_clk`` edges after *b*, less than
one ``reg_clk`` cycle. ``core_reset_reg`` rises with the core reset, without a synchronizer, so no edge
after *a* ends an access until the release. If the acknowledge synchronizer resolves one edge late, its old
level lasts one edge longer while ``core_reset_reg`` is still high: the reset synchronizer needs at least one
``reg_clk`` edge after *b* to release, and *b* lies more than the low time of ``core_rst_n`` after *a*. If
the reset synchronizer resolves one edge late, the access is only held one edge longer. The fix needs
``core_rst_n`` low across two ``reg_clk`` edges when the two synchronizers may resolve in opposite
directions, one early and one late, so that *a* and *b* fall between different edges. The interface gives
four ``reg_clk`` cycles as the minimum, which also makes the ``csr_ack`` counts exact, and the core reset
sweep runs at that minimum.

The handshake model (Protocol model) checks this with either synchronizer taking one or two edges, both
resets at any edge and ``core_clk`` at least four times as fast as ``reg_clk``. It also found that a
register-port reset inside a core reset, close to the core reset's release, drops a request that the
``core_clk`` side still performs. Revision 4 mends that case (Revision 4).

Cones and spares
~~~~~~~~~~~~~~~~

The patched RTL resynthesizes with each layout's settings, and ``eco/find_patch.py`` compares it with the
routed layout as for revision 2. Three registers change: ``read_data`` bit 0 (``ID``) takes an exclusive OR
with the decode of address 0 and the strobe, exact over 20 leaves, and ``request`` and ``ack_q`` have no
difference of up to three nets, so their input cones are copied from the new netlist, eight gates reading 11
layout nets on revision 2's layout and 12 on the grade's. The patch reads no input port, because a port
meets its buffer before any logic, and takes each gate from the nearest free spare of its kind.

.. list-table:: Spares taken by revision 3 (build/rev3 and build/g900/rev3, spares_used.rpt)
   :header-rows: 1

   * - Layout
     - Spares
     - Clusters
     - Free after
   * - revision 2, 800 MHz
     - 3 ``INVx2``, 3 ``NAND2x1``, 2 ``NOR2x1``, 1 ``OAI21x1``, 1 ``AO21x1``, 1 ``AO22x1``, 1 ``XNOR2x1``
     - 18, 24, 25
     - 726 of 780
   * - 900 MHz grade
     - 6 ``INVx2``, 3 ``NOR2x1``, 2 ``NAND2x1``, 2 ``AO22x1``, 1 ``OAI21x1``, 1 ``XOR2x1``
     - 24, 25
     - 777 of 792

On revision 2's layout ``spare_24_ao21x1_1`` is left out: its A2 and B pins could not both be reached on M2
beside revision 2's wiring, and the router left three end-of-line violations between them at every top
layer. Every new path has slack to spare (``make rev3-new-paths``), so no spare buffer or inverter pair is
needed for hold.

On revision 2's layout the two clusters next to the register block are now nearly spent. Cluster 24 keeps no
``NAND2x1``, ``NOR2x1``, ``OAI21x1`` or exclusive OR gate, and cluster 25 none of those nor an inverter,
``AOI21x1`` or flip-flop. A further change in the register port would take its gates from cluster 18, about
30 um farther away, and beyond. On the grade, which placed more spares next to the block, clusters 24 and 25
keep every kind but ``NOR2x1`` in cluster 24 and ``INVx2`` in cluster 25. A third change on revision 2's
layout would be served better by a base layout with a second spare cluster at the register port, as the
grade has.

Layers
~~~~~~

The touched nets route clean with M3 as the top layer. The patch reads ``core_reset_reg``, whose net
carries M5 wire in both layouts, and register outputs with M4 wire, and the router routes a touched net
anew. The change therefore alters M1 to M5 and V1 to V4, and M4, M5, V3 and V4 only by removal. M6 to M9 and
V5 to V9 are those of the base layout: M6 and M7 carry the clock trunks and the reserved M7 tracks, M8 and M9
the supplies. Reading only nets up to M4 found no patch, since the core reset in ``reg_clk`` has no other
net.

A change rewires at most one net for each gate it takes, the layout nets that it reads, the old inputs of
the registers it changes and four tie nets for each cluster it uses: 12 + 11 + 3 + 4 x 3 = 38 nets on
revision 2's layout and 15 + 12 + 3 + 4 x 2 = 38 on the grade's, the ceilings of ``signoff/alkaid_rob_rev3.toml``
and ``signoff/alkaid_rob_900_rev3.toml``.

Compact outline
---------------

The chip carries four engines, and each takes the 34,875 um² die of the 800 MHz block, whose core the cells
and macros fill to about 53.5%. The compact layout is revision 3 at 800 MHz, unchanged in function, laid out
again in a 4:3 outline whose die is at most 29,000 um², with the pins of release 1.1 on the same edges and in
the same order. ``make compact-TARGET`` runs a target of this Makefile for it (``GRADE=compact``). It
synthesizes the revision 3 sources that ``make rev3-source`` writes, with the 800 MHz constraints, the flow
settings ``flow/config_compact.mk`` and the build folder build/compact. Its sign-off configuration is
``signoff/alkaid_rob_compact.toml``, which includes the locked limits of the compact layout and reads
revision 3's design file and bench with the compact layout's flow entries (``make compact-design`` writes
it to build/compact/design.json). The older layouts keep their files and their bytes.

The specification starts the block at 50% utilization. At today's cell area that needs a core of
35,034 um², more than the compact die may have, so the compact outline is held to its own target of 65%
instead, and its die limit governs.

The figures below were measured on revision 3's netlist in the compact outline (runs/compact-01 and
runs/compact-02), since that netlist and release 1.1's differ only by the few gates of revisions 2 and 3.
The one earlier data point near this size, runs/place-02, placed release 1.1's netlist on a core of
196.02 x 146.88 um, 5% larger than the compact core, at 60.6% with +58 ps of setup.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - macros
     - 7,686.3 um²
     - 16 x 8.93 x 42.0 um and 6 x 8.36 x 33.6 um, as before
   * - macros with their 2 um halos
     - 12,304.9 um²
     - 16 x 12.93 x 46.0 um and 6 x 12.36 x 37.6 um
   * - standard cells after scan, placed
     - 9,862.7 um²
     - 15,839 scan flip-flops (5,775.0 um²), 39,668 logic and buffer cells (3,800.7 um²), 6,276 tap cells
       (183.0 um²), 942 spare cells (101.6 um²) and 7 other sequential cells (runs/compact-02)
   * - added by the tree, hold repair and the hold ECO
     - 453.0 um²
     - 10,315.7 um² routed (runs/compact-02). Release 1.4 grew by about 280 um² over its flow
   * - padding of the yield rule
     - 949.8 um²
     - two sites (0.029 um²) beside each of the 32,571 cells with five or more signal pins. It is not
       counted in utilization, but it takes room in the rows
   * - rows
     - 531 rows of 0.27 um, 143.37 um
     - the largest count, in steps of three rows so that the width is a whole number of sites, for which
       (0.36 r + 4.32) x (0.27 r + 4.32) stays within 29,000 um². At 534 rows the die is 29,189 um²
   * - core
     - 191.16 x 143.37 um (3,540 sites by 531 rows), 27,406.6 um²
     - 4:3 exactly
   * - die
     - 195.48 x 147.69 um, 28,870.4 um²
     - the margin of 2.16 um (8 rows) on every side of release 1.1. A margin of 4 rows would allow 537 rows
       and 2.3% more core (28,029.5 um²), but the first routed run closed with the release's margin, so
       the pins keep their distance from the rows
   * - utilization by the project's count
     - 64.0% placed, 65.7% routed
     - (cells + macros) / core. The floorplan check holds it to 65% +-5% (``FLOORPLAN_UTILIZATION_TARGET``)
   * - room for cells
     - 15,101.7 um²
     - the core less the macros with their halos. Cells and padding fill 71.6% of it after placement,
       74.0% after the tree and 74.6% once routed

Macros and channels
~~~~~~~~~~~~~~~~~~~

The data flow is that of release 1.1, so the arrangement is too, and ``flow/macros.tcl`` places the macros
from the core's edges unchanged. The release unit reads the eight slot SRAMs of a lane in parallel, so the
sixteen stand together in two rows in the north-east, where their read data meets the release unit and the
output pins below them. The context SRAMs stand west of the slot rows beside their lane's pipeline and the
FIFOs, and the group SRAMs south of the slot rows beside the ordering unit and the release unit. The slot
block is 123.63 x 89.52 um, 65% of the core's width and 62% of its height. It leaves a western strip of
67.5 um for the FIFOs of ports 0 to 7, the pre-selects, both lanes and the context SRAMs, and a southern
strip of 51.8 um for the FIFOs of ports 8 to 15, the ordering unit, the group SRAMs, the release unit and the
output buffer. West of the context SRAMs' halos 30.8 um of rows remain for the FIFOs of ports 0 to 7,
against 48.3 um in release 1.1.

A macro's 79 (256x34) or 210 (128x64) signal pins stand on one edge on M4, which is horizontal, so every pin
net turns onto a vertical layer in the channel in front of the pins. Halos keep cells out, not wires, so a
channel's routing tracks are counted over its whole width: M3 at 0.036 um and M5 at 0.048 um, less one M5
strap pair every 5.38 um. Every channel has more vertical tracks than pin nets, so the width of each is set
by the cells that must stand in it. The fill below counts the cells whose centres lie in a channel's rows, on
the routed layout of runs/compact-02, without the padding.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width, rows
     - Vertical tracks for the pin nets
     - Cells in the rows
     - Derivation
   * - between the two macros of a slot pair, pins facing
     - 10 um, 6 um
     - 277 on M3 for 158
     - 159 to 168 um², 63 to 66% (release 1.1: 37 to 49%)
     - the pair's address, data and hold buffers, and its write queue's forwarding cells, stand at its pins.
       In 8 um the 4 um of rows would be full before the padding, so 10 um stays
   * - between slot pairs, and between the slot rows
     - 4 um and 5.52 um, none and 1.52 um
     - backs of the macros, no pins
     - 114 um² between the rows, 61%
     - the two halos, on the eighth-row grid of the macro origins. The north row's pin nets leave their
       channels southwards across this gap on M4 and above
   * - between the two context SRAMs of a lane
     - 6 um, 2.3 um
     - 166 on M3 and 125 on M5, less two strap pairs, for 210
     - 44 to 46 um², 56 to 58%
     - as release 1.1's
   * - between the context SRAMs and the slot block
     - 12 um, 7.7 um
     - 333 on M3 for 210
     - 152 to 170 um², 59 to 66%
     - as release 1.1's
   * - between the group SRAMs
     - 10 um, 5.8 um
     - 277 on M3 for 210
     - 124 um², 64%
     - as the slot pairs'
   * - western and southern strips
     - 9,390.7 and 6,262.9 um² of rows
     -
     - 5,058 and 3,527 um², 54% and 56%
     - what the macros leave

Global routing of runs/compact-02 left no gcell edge short of real tracks, with 23 edges over the router's
derated capacity, and detailed routing ended without a violation.

Pins
~~~~

Pins keep the edges, layers and order of release 1.1, and spread evenly over the shorter edges, each pin on
the nearest track of its layer. The flow reads the spans that depend on the outline from
``OUTPUT_PIN_SPAN``, ``REGISTER_PIN_SPAN``, ``SCAN_PIN_SPAN`` and ``REG_CLK_PIN_X``. Left unset, they are
release 1.1's.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span, release 1.1 and compact
     - Pitch, release 1.1 and compact
     - Least pitch for two free tracks between pins
   * - west, ``in0`` to ``in7``, M4
     - 592
     - 157.95 and 143.37 um, the core's height
     - 0.267 and 0.242 um
     - 0.240 um, every fifth track
   * - south, ``in8`` to ``in15``, M5
     - 592
     - 140.4 and 127.4 um, the western two thirds
     - 0.237 and 0.215 um
     - 0.192 um, every fourth track
   * - east, ``out_valid``, ``out_desc``, ``out_ready``, M4
     - 322
     - 54.0 and 47.0 um (4.5 to 51.5 um, 0.5 um below the halo of the lower slot row)
     - 0.168 and 0.146 um
     - 0.144 um, every third track
   * - north, register port and ``reg_rst_n``, M5
     - 80
     - 48.0 and 38.0 um (6 to 44 um)
     - 0.600 and 0.475 um
     -
   * - north, ``reg_clk`` (M7), ``scan_en``, ``scan_in``, ``scan_out`` (M5)
     - 1 and 17
     - 45.5 um, and 47 to 63 um, west of the slot block at 69.7 um
     - 1.18 and 0.94 um
     -
   * - north, ``core_clk`` (M7) and ``core_rst_n`` (M5)
     - 2
     - the middle of the edge
     -
     -

The east edge stays the tightest, with 1.3% of its span to spare. Each ingress port's 74 pins stand
17.9 um wide on the west edge and 15.9 um on the south edge, against 19.7 and 17.6 um, so the FIFO
entries of a port gather in a strip about 9% narrower, and the west FIFOs also lose a third of their depth
to the context SRAMs (Macros and channels). The pitch stays above that of every fifth or fourth track, so
pin access is unchanged.

Power grid
~~~~~~~~~~

The grid of ``flow/pdn.tcl`` is used unchanged: the straps keep their pitch, so the smaller core carries
fewer of them and each serves the same width, and the distance between feeds from the M9 mesh stays the
same. The power is that of release 1.4 (118.9 mW on the workload, 39 mW of it the macros' full-load
figures). The macros keep their area and their power density. The standard cells' power stands in the room
that the macros leave, which shrinks from 20,959 to 15,102 um², so their power density grows by 1.39. If
the drop follows the mean density it becomes 1.55% / 0.824 = 1.9% per rail, and if the worst drop lies in
the cells' area, 1.55% x 1.39 = 2.2% (estimates, within the 3% limit). Sign-off measures it on the compact
layout.

Clock
~~~~~

``core_clk`` enters at the middle of the north edge on M7, and its trunks route on M6 and M7 with every fourth
M7 track free, as in release 1.1. The farthest sink lies 95.6 + 143.4 = 239 um from the root along the
axes, against 105.3 + 158.0 = 263 um in release 1.1, so the trunks are about 9% shorter. On the routed
layout of runs/compact-02 the tree has 259.1 ps of insertion delay and 23.4 ps of skew at SS with extracted
parasitics, against 278.5 ps and 33.9 ps in release 1.1, inside the specification's 350 ps and 80 ps. The
split of the budget is release 1.1's: port to clock gate inputs at most 230 ps (141.3 to 194.2 ps), clock
gate input to gated flip-flop at most 135 ps (53.1 to 109.5 ps).

Hold at FF
~~~~~~~~~~

With a minimum input delay of 0, the hold that an ingress input needs is set by the clock's arrival at its
FIFO flip-flops at FF, which the compact tree moves. The hold repair therefore runs as in release 1.1 and is
judged by its result rather than carried over: delay cells on each input port net that misses hold, a 10 ps
margin on estimates after the tree and after global routing, and 8 ps in the routed ECO. The delay cells
stand next to the pins, in the ingress strips, and are counted in the routed cell area above.

Spare cells
~~~~~~~~~~~

Release 1.1's clusters stand on a 6 by 5 grid, and the spare report allows 55 um from any standard cell to
the nearest cluster. The first compact run took a 5 by 4 grid (38.23 x 35.84 um cells, 19.1 + 17.9 = 37.0 um
from a grid cell's corner to its centre along the axes, against 33.4 um on release 1.1's). Nine of its 20
grid centres fall on the slot block and move out of it, and a cell in the north-east slot channels was left
65.7 um from the nearest cluster (runs/compact-01). The compact layout therefore keeps release 1.1's 6 by 5
grid, whose cells on the compact core are 31.86 x 28.67 um.

Revision 3 took every ``NAND2x1``, ``NOR2x1``, ``OAI21x1`` and exclusive OR gate out of clusters 24 and 25 of
release 1.2's layout, next to the register block. As on the grade, the three clusters nearest the mean place
of ``u_csr`` therefore get extra cells (``SPARE_NEAR_EXTRA``): three ``NAND2x1``, three ``NOR2x1``, two
``OAI21x1``, one ``XOR2x1``, one ``XNOR2x1`` and two flip-flops, which doubles those kinds there. Such a
cluster is 96 sites wide instead of 65.

Settings
~~~~~~~~

.. list-table:: Flow settings of the compact layout against release 1.1
   :header-rows: 1

   * - Setting
     - Release 1.1
     - Compact
     - Why
   * - placement density (``PLACE_DENSITY``)
     - 0.55
     - 0.72
     - the placer's lowest feasible density, its cell area with padding over the room left by the macros, is
       0.70 on the compact core (0.716 by the table above, which also counts the spares), so the setting must
       lie above it. Timing-driven growth then took 3.1% of the placer's cell area and fit
   * - routing layers
     - M2 to M7, clock trunks M6 and M7
     - the same
     - the yield rules and the specification's signal layers. M1 carries only pins and rails
   * - ``scan_in`` buffer (``SCAN_IN_BUFFER_CELL``)
     - none
     - ``BUFx2_ASAP7_75t_L``
     - as on the grade, so that the pin's load is one cell input and the wire is timed inside the block and
       its models
   * - spares near a block (``SPARE_NEAR_*``)
     - none
     - three near clusters at ``u_csr``
     - Spare cells, above
   * - setup and hold margins, port delay cells, tree settings
     - 10 ps, 10 ps and 8 ps, ``HB2xp67`` on input ports, ``-max_skew`` 50 ps
     - the same
     - the margins cover the estimates' error as in release 1.1, and the tree targets are the
       specification's

Revision 2 and 3's new flip-flops are synthesized with the rest, swapped for scan flip-flops and stitched, so
every flip-flop but the synchronizers' is on one of the eight chains (15,839 flip-flops, 1,979 or 1,980 a
chain), and release 1.2's nine flip-flops off the chains do not carry over.

Results
~~~~~~~

.. list-table:: Release 1.4 at 800 MHz (runs/rev3-01, runs/signoff-09) against the compact layout (runs/compact-02, runs/compact-03)
   :header-rows: 1

   * - Figure
     - Release 1.4, revision 3 at 800 MHz
     - Compact layout
   * - die
     - 214.92 x 162.27 um, 34,875.1 um²
     - 195.48 x 147.69 um, 28,870.4 um² (-17.2%)
   * - core
     - 210.6 x 157.95 um, 33,264.3 um²
     - 191.16 x 143.37 um, 27,406.6 um² (-17.6%)
   * - utilization, cells and macros over the core (sign-off's count)
     - 54.1%
     - 65.7%
   * - wire length
     - 525,988 um
     - 477,988 um (-9.1%)
   * - setup at SS, sign-off
     - +136.4 ps
     - +160.2 ps
   * - hold at SS and FF, sign-off
     - +27.9 ps and +10.8 ps
     - +26.5 ps and +10.6 ps
   * - ``core_clk`` insertion and skew at SS (``scripts/clock_report.tcl``)
     - 278.5 ps and 33.9 ps
     - 259.1 ps and 23.4 ps
   * - static drop per rail (estimate)
     - 1.55%
     - 1.69%
   * - workload power and leakage at TT (estimate)
     - 118.9 mW and 2.86 mW
     - 118.7 mW and 2.86 mW
   * - standard cells placed, of them spares
     - 61,019, 900
     - 60,832, 942
   * - hold buffers and port delay cells
     - 1,522 and 1,935
     - 1,920 and 1,919
   * - SLVT share
     - 0.9%
     - 1.0%
   * - global route: edges over derated capacity, edges short of tracks
     - 7 and 0 (release 1.1's flow)
     - 23 and 0
   * - DRC and router violations
     - 0 and 0
     - 0 and 0

The die is 17.2% smaller at the same timing, power and drop. The shorter wires (9% less) and the shorter
clock trunks (19 ps less insertion) give the compact layout 24 ps more setup margin, and its hold margins
are those of release 1.4 within 1.4 ps. It takes 398 more hold buffers (``make hold-report`` on both final
layouts): 390 against 132 on paths between registers, 831 against 697 behind the ingress ports and 341
against 278 at the SRAM pins, with fewer on the scan links. The denser placement brings registers closer, so
less wire delay stands on their short paths, which is the likely cause. The port delay cells are 16 fewer.
The workload power is the same, since the macros' 102 mW dominate and the cells and their threshold
voltages are nearly the same.

Revision 4
----------

Revision 4 mends the last known fault of the register port, which revisions 1 to 3 carry: a register-port
reset inside a core reset, close to the core reset's release, can let the answer of the access that it drops
end the next access (doc/interface.rst, Both resets). It is made by a change of the metal layers alone on
release 1.5's compact layout. ``eco/rev4.patch`` holds the RTL and reset-check bench changes and
``eco/rev4_tb.patch`` the bench's, and ``make rev4-source`` applies them to a copy of revision 3's sources
under build/rev4/src. ``make compact-rev4-TARGET`` runs the targets of ``eco/rev4.mk``, which start from the
compact layout's routed DEF in build/compact/rev4.

Cause and fix
~~~~~~~~~~~~~

Both resets together drop the request in ``reg_clk``, so that a request left by power-up is never performed.
The ``core_clk`` side leaves its own reset two ``core_clk`` edges after ``core_rst_n`` rises, but the port
sees that release only at the second ``reg_clk`` edge after it. A register-port reset that the port sees in
that window drops a request that the ``core_clk`` side has already taken from its synchronizer, or still
takes in the next two ``core_clk`` edges. The ``core_clk`` side then performed the access and raised
``acknowledge`` at ``done_q`` whether or not the request was still up
(``acknowledge <= done_q | (acknowledge & request_core)``). Where the port took the next access at the edge
before that answer reached its synchronizer, the answer ended it with the dropped access's data.

In revision 4 the ``core_clk`` side answers only while the request is up
(``acknowledge <= request_core & (done_q | acknowledge)``). An access whose request stays up is answered at
the same edge as before, so the rules of each reset alone are unchanged. ``ID`` reads 0x524F4204. Nothing in
``reg_clk`` changes: the request is still dropped at the first ``reg_clk`` edge with both resets, which is
what keeps ``request`` known after power-up in the four-state reset check. Keeping the request through the
register-port reset instead, tried for revision 3, left it unknown there (runs/rev3-tests).

Synchronizer argument
~~~~~~~~~~~~~~~~~~~~~

Let *D* be the ``reg_clk`` edge that drops the request. ``request_core`` falls at the first or second
``core_clk`` edge after *D*, and with the fix an answer falls at the next edge, the third after *D* at the
latest, and never rises again for this request. ``core_clk`` gives at least three edges strictly between two
``reg_clk`` edges, also at four times the ``reg_clk`` frequency where edges of the two clocks meet, so no
answer of the dropped access is up at *D* + 1 or later. The port takes an access only where its acknowledge
synchronizer shows no answer, and that synchronizer shows the answer sampled one or two edges before. A take
at *D* + 2 or later therefore sees, then and afterwards, only samples from *D* onwards, of which none after
*D* can be up, and a take at *D* + 2 needs the sample at *D* low. The only take that an old answer can still
reach is one at *D* + 1 with the two-edge synchronizer, by an answer sampled at *D*. The port stops seeing
``reg_rst_n`` at *D* + 1 only where it rose before *D* - 1, so the port saw it at *D* - 1 as well, and *D* is
the first edge with both resets only where ``core_rst_n`` fell between *D* - 1 and *D*. The port then sees the
core reset for at least four more edges, and it ends no access while it sees the core reset, so that answer
is ignored and the new access ends with the answer after the release. The ``core_clk`` side has taken the
dropped access's address and data by the second ``core_clk`` edge after *D*, before the take at *D* + 1 can
load new ones.

A drop before ``core_rst_n`` rises reaches ``request_core`` by the second ``core_clk`` edge after *D*, and
the ``core_clk`` side leaves its reset at the second ``core_clk`` edge after the rise, which is no earlier.
Its first edge out of reset sees the request low, so such an access is never performed after the release.
A drop after the rise but before the first ``core_clk`` edge after it is seen the same way. A later drop
leaves the request high at the first ``core_clk`` edge after the rise, which the ``core_clk`` side samples
for its first edge out of reset, so the access is performed once, and answered only where the request is
still up at the third edge. None of this depends on how far apart the two releases are, and it needs no
minimum low time of ``reg_rst_n``. With only two ``core_clk`` edges between two ``reg_clk`` edges an answer
can be up at *D* + 1 and end the next access, so the fix has one ``core_clk`` edge of margin at the
specified ratio.

The handshake model (Protocol model) lets every synchronizer in ``reg_clk`` release or pass a change at its
first or second edge. There a register-port reset that spans no ``reg_clk`` edge could be seen at one edge
only and let the port take an access at *D* + 1, before an answer up at *D* has left the synchronizer. That
configuration therefore holds ``reg_rst_n`` low across one ``reg_clk`` edge, which gives the same two edges
of reset as the built synchronizer does for any pulse. ``make model`` also runs the model with every
synchronizer at two edges, as built, and ``reg_rst_n`` pulses that span no edge (runs/rev4-tests).

Cones and spares
~~~~~~~~~~~~~~~~

``make compact-rev4-synth`` resynthesizes the patched RTL with the compact layout's settings, and
``eco/find_patch.py`` compares it with the routed compact layout by register name, as for revisions 2 and 3.
Four registers change. ``acknowledge`` takes its old function with ``done_q & ~request_core`` removed, exact
over 4 leaves, and ``read_data`` bits 0 to 2 take an exclusive OR with the decode of ``ID``'s address and the
read strobe (0x524F4203 to 0x524F4204), exact over 19 or 20 leaves. The patch reads seven layout nets and
maps onto six spare gates, each taken from the nearest free spare of its kind in the clusters next to
``u_csr``. No register is added, since the fix changes no state, and no flip-flop spare is used.

.. list-table:: Spares taken by revision 4 (build/compact/rev4/spares_used.rpt)
   :header-rows: 1

   * - Cluster
     - Spares taken
     - Registers fed
   * - 24
     - 1 ``NAND2x1``, 2 ``XNOR2x1``
     - ``read_data`` bits 0 to 2 (the shared decode), bits 1 and 2
   * - 25
     - 1 ``INVx2``, 1 ``NOR2x1``, 1 ``XNOR2x1``
     - ``acknowledge``, ``read_data`` bit 0

After the change the three clusters nearest ``u_csr`` (18, 24 and 25) keep every spare kind but the
exclusive NOR in cluster 24. Cluster 18 is untouched, cluster 24 keeps five ``NAND2x1`` and no ``XNOR2x1``,
and cluster 25 keeps three ``INVx2``, five ``NOR2x1`` and one ``XNOR2x1``. All 12 flip-flops of the three
clusters are free. Every new path has slack to spare at both corners (``make compact-rev4-new-paths``), so
no spare buffer or inverter pair is needed for hold.

Layers
~~~~~~

The touched nets route clean with M3 as the top layer (``REV4_ROUTE_LAYERS``, tried from M2, where the
router found no route for them). The patch reads two nets of the ``ID`` decode that carry M4 wire, and the router
routes a touched net anew, so the change alters M1 to M3 and V1 to V3, and removes 12.8 um of M4 and 16 V3
vias. Reading only nets up to M3 found no patch, because a leaf of the decode has M4 wire. M5 to M9 and V4
to V9 are those of release 1.5: M6 and M7 carry the clock trunks and the reserved M7 tracks, M8 and M9 the
supplies.

A change rewires at most one net for each gate it takes, the layout nets that it reads, the old inputs of
the registers it changes and four tie nets for each cluster it uses: 6 + 7 + 4 + 4 x 2 = 25 nets, the
ceiling of ``signoff/alkaid_rob_compact_rev4.toml``. The change touched 18 (runs/rev4-01).

Power grid
----------

M1 and M2 carry the cell rails. M5 vertical and M6 horizontal straps join them to a mesh of M8 and M9, and the
block's supply pins are the M9 straps. M7 carries only the via landings between M6 and M8, placed off the
reserved tracks. Every SRAM gets M5 straps across its M4 supply pins.

The static drop stays within 3% of the supply on each rail, VDD and VSS alike. The design is flat, so the
whole budget belongs to this grid and no share goes to another level.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - drop budget per rail at SS (3% of 0.63 V)
     - 18.9 mV
   * - drop budget per rail at typical (3% of 0.70 V)
     - 21.0 mV
   * - macro power, 16 x 1.5 mW (256x34) and 6 x 2.5 mW (128x64)
     - 24 mW + 15 mW = 39 mW
   * - macro current at 0.63 V
     - 62 mA
   * - standard-cell power, workload activity
     - 16.6 mW of 118.9 mW in all, the macros' 102.2 mW being their Liberty power with the figures above
       added (estimate, runs/signoff-04)
   * - static drop per rail
     - 10.85 mV, 1.55% at the typical corner (estimate, runs/signoff-04)

Sign-off analyses the drop at the typical corner, where 3% is 21.0 mV. The grid is sized against the 18.9 mV of
the SS supply, which is the tighter of the two. The slot block carries 24 mW in about 0.011 mm², so the
drop is judged there first.

Timing
------

The design is flat, so flat timing across a hierarchy does not apply, and there are no port budgets between
partitions. No path inside one clock carries a multicycle or false-path exception.

.. list-table:: Budgets at SS
   :header-rows: 1

   * - Path
     - Budget
     - Derivation
   * - flip-flop to flip-flop, ``core_clk``
     - 1,210 ps, about 1,140 ps before derates
     - 1,250 ps less 40 ps of uncertainty, then the 5% late derate on cells and nets, and about 10 ps of
       derate on the clock branches below their common point
   * - SRAM clock to output
     - 240 ps (estimate)
     - 218 ps typical with the 10% derate for a typical-only view
   * - SRAM output to flip-flop (slot reads, cycle 8)
     - 970 ps for wires, logic and setup (estimate)
     - 1,210 ps less 240 ps
   * - SRAM output to SRAM input (context and group updates, cycles 4 and 6)
     - 920 ps, about 876 ps before derates (estimate)
     - 1,210 ps less 240 ps and the SRAM's 50 ps setup
   * - flip-flop to SRAM input
     - 1,160 ps less the flip-flop's clock to output (estimate)
     - 1,210 ps less 50 ps of setup
   * - ingress input to FIFO, and flip-flop to ``in<N>_ready``
     - 560 ps
     - 1,250 ps less 650 ps of port delay and 40 ps
   * - ``out_ready`` to flip-flop, and flip-flop to ``out_valid`` and ``out_desc``
     - 760 ps
     - 1,250 ps less 450 ps of port delay and 40 ps
   * - register port, ``reg_clk``
     - 2,850 ps
     - 5,000 ps less 2,000 ps of port delay and 150 ps

The SRAMs have typical timing views only, so the figures marked as estimates rest on them and carry the 10%
derate. The macro clock pins hang on the register tree, so any skew between a macro and its flip-flops, up to the
80 ps budget, comes off the SRAM figures. The group update in S2 is the tightest of them, because it must
close in one cycle to take the same group on consecutive cycles. Its logic is the 18-bit window distance, the
window test, the release decision and the increment of the expected sequence.

.. list-table:: Measured after placement
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - worst setup slack at SS, placed, with scan flip-flops, clock gates, derates and uncertainty
     - at least -62 ps before repair
     - +58 ps after global placement (runs/place-02)
   * - SLVT share of standard cells
     - at most 28%
     - 1.0% after global placement (runs/place-02), 0.9% routed (runs/signoff-04)

Hold is repaired after the tree and after global routing at a 10 ps margin on estimated wires, and once more
on the routed layout with its extracted parasitics, at 8 ps, in a scripted ECO that routes the changed nets
again. Each input port that misses hold gets its delay cells once, on the port net ahead of its fanout, so
that the six FIFO entries of an ingress bit share them. runs/hold-02 gives the hold buffers by class of
endpoint.

The placed slack is a screen for logic depth before repair. With propagated clocks, extracted parasitics and
both modes at SS, TT and FF, the routed design has +134.9 ps of setup at SS and +10.8 ps of hold slack at FF
at its worst (runs/signoff-04).

Crossings
~~~~~~~~~

Every crossing and asynchronous input is bounded to one ``core_clk`` period, 1.25 ns, and has no hold check.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Reason for the bound
   * - ``core_rst_n``, ``reg_rst_n``
     - reset synchronizers
     - asynchronous assertion, release through two flip-flops
     - the ports reach only the synchronizers' clear pins, and the bound keeps the release within a cycle of
       every synchronizer
   * - ``reg_clk``
     - ``core_clk``
     - request level into a synchronizer, with address, write flag and write data
     - the data are held from before the request rises until the acknowledge returns, and the request takes at
       least two ``core_clk`` edges, so data that arrive within one period are settled when they are used
   * - ``core_clk``
     - ``reg_clk``
     - acknowledge level and the synchronized core reset into synchronizers, with read data
     - the read data are held while the acknowledge is high, and the acknowledge takes at least two
       ``reg_clk`` edges

Verification
------------

The reference model (``tb/rob_model.sv``) is SystemVerilog and serves the testbench as its scoreboard. It
predicts every chain descriptor, the order within each group, every dropped fragment and packet, and the
registers. The testbench (``tb/alkaid_rob_tb.sv``) is written from the interface specification alone, checks
itself against the model, runs in the simulator and in Verilator (``--binary --timing``), and prints its
progress and its figures as it runs. The runs are kept under 40 seconds together.

.. list-table:: Bench runs
   :header-rows: 1

   * - Run
     - Traffic
     - Checks
   * - ``test=workload``
     - every port valid, even ports even handles and odd ports odd ones, four-fragment packets,
       ``out_ready`` high
     - ``FIGURE fragments_per_kcycle`` (at least 2000) and ``FIGURE packets_per_kcycle`` (at least 500) over
       a steady window, and the activity for power
   * - ``test=latency``
     - single packets in an idle engine, back to back on one port, spread over ports, and n fragments taken
       together
     - ``FIGURE idle_latency_cycles`` (at most 12), and n + 9 for n fragments taken together
   * - ``test=random,seed=1``, ``test=random,seed=2,pressure=heavy``
     - random fragment order over ports, groups with runs of held packets, random ``out_ready``
     - every descriptor and its order against the model, no loss under back-pressure
   * - ``test=errors``
     - duplicates (indices 5, then 2 with last, then 0 and 1), late fragments, late packets, reuse of a
       dropped packet's handle
     - drops, ``STATUS``, ``FIRST_ERROR`` and counters, and that the reused handle's next packet leaves
   * - ``test=core_reset``
     - core reset in mid-traffic with ``out_ready`` low and a register access in flight, then a fragment and
       a register access in the first cycle after reset ends
     - no transfer while in reset, the clearing, sequences restarting at 0, the access outcome
   * - ``test=reg_reset``
     - register-port reset in mid-access and in mid-traffic, then an access in the first cycle after
     - traffic unaffected, ``csr_ack`` low in reset, one new access acknowledged
   * - ``test=slots``
     - a packet whose last slot write is still queued when its release reads, and a full write queue
     - the release returns the queued data, no stale entry leaves
   * - ``test=held``
     - every one of the 512 handles holds a complete packet, gets a fragment of another packet, is
       released, then gets a stray copy of an old fragment
     - both fragments are late on every handle, the next packets leave, counters match
   * - ``test=ports``
     - only some ports offering: west only, south only, a mix, twelve ports
     - every descriptor, and each port's share of its lane under the round-robin and the merge

The macros have behavioural models of their own, ``models/fakeram7_256x34.v`` and
``models/fakeregfile_128x64.v``, with the LEF's pins. The kit's models are not used.

The sign-off command runs the bench on the RTL and the netlists, coverage, mutants, equivalence, crossings,
timing in both modes at the slow and fast corners, the electrical rules, the layout checks, the drop and
the decks. CI runs the lock, design, bench, coverage and mutant checks, the flow through global placement, the equivalence
proof of that netlist, and the early sign-off on the placed design. The project's own scripts cover the rest,
and each is shown to fail once on a bad input kept in ``tests/cases/``.

.. list-table:: Own scripts
   :header-rows: 1

   * - Script
     - Checks
     - Runs in
   * - ``scripts/check_floorplan``
     - utilization and outline, keep-outs, pin sides, macro orientation, chains, routing layers
     - CI, on the placed design and the flow's settings, and ``make signoff``
   * - ``scripts/clock_report.tcl``
     - insertion delay and skew at SS over flip-flop and macro clock pins
     - after every clock tree run, and ``make signoff``
   * - ``scripts/xcheck``
     - a four-state simulation in which no control output is unknown after either reset
     - ``make signoff``
   * - ``scripts/scan_shift``
     - a pattern shifted through every chain and out unchanged, allowing for the inversion
     - ``make signoff``
   * - ``scripts/yield_report``
     - the three yield rules on the routed database
     - ``make check-yield`` and ``make signoff``
   * - ``scripts/slvt_share``
     - SLVT cells against the 28% cap
     - ``make signoff``

Each is shown failing on its damaged input from ``tests/cases/`` by a make target of its own
(``check-floorplan-case``, ``check-clock-case``, ``xcheck-case``, ``scan-shift-case``, ``check-yield-case``,
``check-slvt-case``). CI runs all of these but ``check-clock-case``, which needs the clock tree.

Timed simulation
----------------

``make timed-sim`` simulates the routed netlists of the two current product layouts with their delays:
revision 4 on the compact layout (release 1.6) and revision 3 on the 900 MHz grade, whose setup margin is the
smallest (+79.0 ps). Each runs at SS and at FF, in functional mode and in scan shift. Nothing of the design,
the layouts or the bench changes for it.

Delay files
~~~~~~~~~~~

The delays come from the routed DEF, the corner's Liberty files and the parasitics that sign-off extracts,
taken from a run of sign-off's parasitics check alone (``signoff run --only parasitics``). The kit has one
set of extraction rules, so one extraction serves both corners. ``flow/write_sdf.tcl`` writes one SDF file a
corner from these, with the netlist that it times and the mean clock arrival at the registers of each
clock. The file holds each cell's delay for rising and falling outputs, the wire delay of every driver and
load, and the timing checks of the cells and SRAMs. Arcs that timing leaves out, such as set and reset to
output, get their values too, so a reset's assertion is timed. The simulator takes each transition's own
value, and of each pair the larger at SS and the smaller at FF.

The file carries none of sign-off's margins. The 5% on-chip variation and the clock uncertainty (40 ps and
150 ps for setup, 8 ps for hold) stay with the timer, so the simulation has them in hand, and a path that
sign-off passes with a few ps to spare also passes here with more.

The kit's cell models are the RVT ones with their specify blocks, copied for the LVT and SLVT cells at run
time by ``scripts/cell_models --timed``, outside the repository. The SRAMs keep the project's behavioural
models and are timed at their pins from their Liberty views (clock to output, setup and hold of address,
data and enables). Those views are typical-only, so every SRAM figure is an estimate. The netlist and the
cell models run at a precision of 10 fs, because an output buffer's wire to its port can be shorter than
0.5 ps, which the simulator leaves out at 1 ps.

Every timing check is on, negative limits included, with one exception. The first flip-flop of each of the
five synchronizers takes its input from the other clock, or from a reset port, on purpose.
``scripts/timed_netlist`` finds the synchronizer wrappers in the RTL's hierarchy, takes the flip-flop that
each names ``first_stage`` from the netlist, and puts it on a copy of its cell without the checks of that
input against the clock: setup and hold of ``D`` on the two data synchronizers, and recovery and removal of
the set and reset pins on the three reset synchronizers, whose reset pin is tied high. The copy of each delay file leaves out those 48 checks, and
the cell copies 14. Every other flip-flop, including every second stage, keeps all of its checks.

A run fails where a cell of the netlist with timing arcs is not annotated, where the delay file's wires
differ in number from the netlist's connections from a driver to a load, where a line of the delay file is
not applied, where the run ends before its last check, and on every timing violation. The 634 tie cells have
no arc to annotate.

Port timing
~~~~~~~~~~~

The bench drives and samples every port at the falling edge of its clock, as with no delays. A wrapper of
the project's own (``tests/timed_ports.sv``) stands between it and the netlist and times each interface
against the functional constraints. It gives the netlist each clock a whole number of periods late, so that
a netlist edge comes 100 ps plus the ``core_clk`` latency ahead of the bench's edge, and both clocks keep the
bench's relative phase. After each netlist edge an input is unknown from the clock latency (the reference
register's arrival, at which the constraints are given) plus the minimum input delay to the latency plus the
maximum, and then takes the bench's value. An output is sampled at the maximum output delay before the next
edge and must hold until the minimum output delay before it.

The bench reads each output and sets the next input at one instant, so an interface fits its constraints
exactly only where the two delays add up to a period. The ingress ports do (650 + 650 ps), the output port
and the register port do not (450 + 450 and 2,000 + 2,000 ps). The wrapper keeps every budget at least as
tight as the constraints:

.. list-table:: Effective port budgets of the timed runs (compact layout at SS, runs/gls-01)
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
     - Constraint
   * - ingress
     - 0 to 726 ps
     - 0 to 650 ps
     - 0 to 650 ps both
   * - output
     - 0 to 726 ps
     - 0 to 526 ps
     - 0 to 450 ps both
   * - register
     - 0 to 2,770 ps
     - 0 to 4,731 ps
     - 0 to 2,000 ps both

The bench times ``csr_ack`` to the ps against its own ``reg_clk`` edges, so the wrapper shows the register
port's outputs to the bench at the bench's edge, which leaves the netlist the lead to drive them (``csr_ack``
settles 306 ps after its ``reg_clk`` edge at the grade's SS corner, against the 345 ps of the lead and the
latency). Its own
stability check still runs to the minimum output delay. The bench also checks ``in<N>_ready``,
``out_valid`` and ``csr_ack`` 62.5 ps and 0.2 ns after a reset falls. The netlist's outputs take up to
0.61 ns, so while a reset is low the wrapper shows the bench those outputs low, and checks the netlist's
own: low within the interface's bound of 1 ns, and low until the reset rises. ``+reset_view=0`` turns that
off.

Runs
~~~~

.. list-table:: Timed runs of each layout and corner
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - the sustained workload, to the bench's steady rates (3,116 cycles at 1.25 ns)
   * - ``test=errors`` at two ``reg_clk`` phases
     - duplicate and late fragments and late packets, with register accesses across the crossing
   * - ``test=ingress`` at two ``reg_clk`` phases
     - the ingress opening writes and core resets around the clearing
   * - ``test=core_reset``, ``test=reg_reset``
     - the reset runs, with revision 4's sweeps of the core reset and of both resets over an access
   * - scan shift (``tests/timed_scan_tb.sv``)
     - 100 MHz on both clocks with ``scan_en`` high, a pattern through all 8 chains, checked bit by bit at
       every ``scan_out`` with the chain lengths and inversions of the scan description

The compact layout runs with ``reg_clk`` starting at 0.313 and 0.869 ns, and the grade at 0.313 and 1.593
ns. Every run starts from power-up with both resets low. ``make timed-sim-cases`` shows the checks failing:
the compact layout at SS with ``core_clk`` at 0.9 ns, 350 ps short of the period at which sign-off's worst
path (``in15_valid`` to ``u_fifo_15.count[2]``, +160.2 ps) closes; a hold path at FF made too fast; and the
shortest hold path of the shift made too fast. The second takes the hold buffer ``hold10079`` and the
inverter before it on the path from ``u_lane_0.input_entry[0][2]`` to ``raddr_in[1]`` of
``u_lane_0.u_context_1``. Without derates and uncertainty that path holds 39.1 ps at FF, and no single hold
buffer of the layout is longer than its path's margin (the best leaves 7.1 ps), so the buffer alone can't
fail. The third makes the launching flip-flop of ``u_fifo_15.read_select[5]`` to ``read_select[2]`` instant
(11.9 ps of hold slack in shift mode at FF). Chain 7's lockup latch can't fail hold, because ``reg_clk``
reaches the flip-flops after it before ``core_clk`` reaches the latch.

On the compact layout 10 of the 16 runs pass and on the grade 3. The scan shift passes on both at both
corners. The failures are findings of the design and of the bench's zero-delay edges, given with their
evidence in runs/gls-01: the core reset's assertion meets setup checks of logic that uses the synchronized
reset at SS, chain 7's lockup latch meets the scan-input check of its first ``reg_clk`` flip-flop, and some
crossing edges move by one ``core_clk`` edge.

What the simulation cannot show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

It shows no metastability: a synchronizer's first stage takes the value at its sampling point. It shows one
delay a cell at each corner and no variation beyond it, and the SRAMs only as their typical views give them.
For the scan flip-flops the simulator cannot meet every negative limit with one delayed copy of a pin, since
the windows of one pin differ under its conditions, and it moves some windows (line ``NTC`` of each run's
log, runs/gls-01: 95,667 of 197,056 check offsets on the compact layout looser than their limits, and 15,839
cases it could not meet, the count of scan flip-flops). A violation within a few ps of those limits can therefore be missed, and static timing
remains the measure of margin.

Revision 5
----------

Revision 5 mends two faults of the fragment path that revisions 1 to 4 carry, and is laid out anew in the
compact outline with release 1.5's outline and pins. A copy of a fragment of a packet that has left, or of a
second packet whose sequence its group held, taken after its handle has carried a later packet, opened a
packet that nothing completes, and every later packet on the handle was then dropped as late
(doc/interface.rst, Errors). And a lane could miss a fragment when
the indexes of each packet came in a random order, so the workload then took up to 12 fewer than 24,000
fragments in 12,000 cycles, and up to 2,057 fewer with every port sending the same orders in step. ``eco/rev5.patch`` holds the RTL and reset-check bench changes and
``eco/rev5_tb.patch`` the bench's, and ``make rev5-source`` applies them to a copy of revision 4's sources
under build/rev5/src. ``make compact5-TARGET`` builds the layout from synthesis under build/compact5 with the
compact layout's settings. ``ID`` reads 0x524F4205.

Group window check
~~~~~~~~~~~~~~~~~~

The context of a handle keeps the group and sequence of its last packet only, so it cannot tell a copy of an
older packet from a new packet. The group's record can: every packet that has left has a sequence below the
expected one, and a packet that opens with a sequence that the group holds can only end as a late packet.
``rob_expected`` holds each of the 128 groups' expected sequence and window bitmap in 26 flip-flops, 3,328 in
all, behind one clock gate a group whose enable is ORed with the core reset. The ordering unit writes an
entry from its update register one edge after each step that advances the group or inserts a packet
(``expected_write``), and the lanes' clearing after a core reset writes 0 to entry ``init_address`` in each of
its 128 cycles. Each lane reads the entry of its stage A fragment's group, a 128-to-1 selection, and
registers the expected sequence and the bitmap bit of the fragment's sequence modulo 8 with the pending bit
(``check_expected``, ``check_held``). Stage B drops the fragment as late when the handle has no open packet
and either S - E, modulo 2\ :sup:`18`, is 8 or more or the bit is set, ahead of the context rules, so the
context is left as it was. Inside the window the bit belongs to sequence S alone, and outside it the
distance decides. A fragment of an open packet is left to the context rules, because a second packet of a
sequence can open before its group holds that sequence, and see it held or leave before its last fragment.
Dropping that fragment would leave the packet open for good, while completing it lets the ordering unit drop
it as a late packet and free its handle.

The window that stage B uses may be one or two cycles old, and that is safe in both directions. The ordering
unit advances a group in cycle S. ``expected_write`` and the update register hold the advance from edge
S + 1, and the table holds it from edge S + 2. The release request is a register set at edge S + 1, so
``clear_valid`` is high in cycle S + 2 at the earliest and the pending bit clears at edge S + 3. Stage A's pending lookup already takes a clear of the same cycle, so the
first stage A cycle that can see the handle free is S + 2, which is also the first that reads the new
entry. A copy of the released packet therefore meets either the pending bit or the advanced window. A
legal fragment with sequence E + 8 can only be sent after packet E has left the output, at cycle S + 4 or
later, and is checked about four cycles after it is taken, so an old entry never drops it.

The bitmap bit is set by the same write one step after the ordering unit inserts a packet, at edge I + 2 for
an insertion in cycle I, and cleared by the write of the advance that releases it, with E. An old entry
therefore never drops a fragment that the current entry would take: a release clears the bit and moves the
window past S in one write, so S stays late. An entry that does not yet show an insertion lets a second packet
open, and that packet completes and is dropped as a late packet as in revisions 1 to 4. The interface
specification, section Errors, gives the edge from which a fragment is checked against a held packet in an
idle engine. A copy of a fragment of a second packet can only come after that packet was dropped, and its drop
is a step after the first packet's insertion, so the copy meets the bit, the closed context of its handle, or
the advanced window once the first packet has left.

Slot credits and release reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stage A moves a fragment on only when the slot memory of its index has a credit left beyond the one kept for
stage B. In revisions 1 to 4 a release read always won its slot memory, so every read that met a run of
writes to one memory added an entry to its queue, and six credits covered the queue and the writes still in
the pipeline. A lane then stopped for a cycle, with all eight of its ports offering, whenever a run of one
index met enough release reads. Random index orders gave such a run in a few runs of the workload, and every
port sending the same orders in step gives one in every run: the ports of a lane complete their packets
together, the release reads follow at one a cycle, and the next run of writes to the index that completed
them meets all of them.

Revision 5 makes the reads wait instead of the writes. The slot bank tells the release unit which of its
write queues are full, and a read waits while any slot memory that it reads has a full queue. A queue without
a read pops an entry in every cycle and takes at most one, so it never overflows, and ``SLOT_QUEUE_DEPTH`` is
4 entries. The slot credits are counted apart from the queue (``SLOT_CREDITS``, 7 for each slot memory). The
writes outstanding on one memory are at most the four queued and the one in the bank's input register, and
with the one kept for stage B six of the seven credits are ever in use, so stage A never waits for a slot
credit, whatever the order of the indexes. Stage A also counts a credit in the cycle in which it returns, as
it already did for completion credits.

The wait moves to the release reads, which have room for it: a lane writes one fragment a cycle and, with
packets of four fragments, needs one release every four cycles, while the release unit reads one packet a
cycle. A read waits while writes keep a queue full, that is while the lane writes that memory in every
cycle, and for one cycle more when a read and a write filled it. Such a run ends within 256 writes, because
each handle's slot of an index is written once before its packet is released or dropped, and nothing behind
the waiting read is released. A drop at the head of the release queue reads nothing and never waits, while a
drop behind a waiting read waits with it, as it already did behind a read short of output credits. The read
mask covers fragments 0 to last, so a packet waits only for the memories that it reads.

The rate was measured, not proved: the workload took 24,000 fragments in 12,000 cycles in every run with
random orders and with eight lists of orders sent in step, where revision 5 as first released took 21,943 to
23,538 with the lists in step (runs/rev5-tests). The argument above removes the slot credit as a cause of a
lost cycle; it does not bound the completion credits, which a long wait of the reads could spend. Every
packet reads memory 0 and the release queue serves both lanes in order, so a run of writes to one lane's
index 0 holds the other lane's releases too. Traffic that opens up to 255 packets on one lane and completes
them all with index 0 can hold every release for about 256 cycles. This was found by a reading of the RTL
and not simulated.

Outline
~~~~~~~

Revision 5 keeps the compact outline, its pins and its settings. The table's 3,328 flip-flops, its 128 clock
gates and the two selections, less the three queue entries of each slot write queue that the read hold makes
unnecessary, give revision 5 50,066 cells after synthesis, 17,804 of them registers, and fill the same core to
67.0% after placement and 68.7% after routing (runs/rev5-03). The floorplan check holds it to the compact
layout's 65% within its 5% tolerance. The locked die limit is met as before, and the start departs from the
specification's 50% as the compact layout's does.

Shift mode and the port
~~~~~~~~~~~~~~~~~~~~~~~

The shift constraints hold ``scan_en`` at the scan flip-flops and time it as an input to the clock gates'
test enables. The flow's port buffering leaves ``scan_en`` out, because the functional constraints hold it
at 0, and the timing repairs keep one load on the port net, so the settings of revision 5's layout name a
cell (``SCAN_ENABLE_BUFFER``) that the routing preparation puts between the port and its loads, once the
repairs before routing are done.

Protocol model
--------------

The ordering protocol and the register port's crossing are model-checked in Murphi with three models, and
``make model`` runs them outside CI in about five minutes. ``model/messages.m`` holds the messages: fragments, completions, release and drop
requests, output beats and handle reuse, with senders that keep the interface specification's rules and at
most one stray fragment and one late packet per run. ``model/pipeline.m`` holds the lane's context pipeline
and the ordering unit's group pipeline cycle by cycle, with the context memory returning old data on a
same-cycle write, the forwarding registers, the pending bits, the slot write queues with their credits, the
completion intake, the group memory with its update register, the release-only step and the release
credits. Both check ownership (a handle and a slot belong to one packet at a time), data (a descriptor
carries its own fragments), order (each group leaves in sequence, none skipped or repeated) and deadlock.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time (8 threads)
     - Deadlock
   * - messages
     - 3,088,259
     - 89 s
     - liveness: the engine can always drain
   * - pipeline
     - 8,564,701
     - 131 s
     - invariants on every credit loop and on where each complete packet is
   * - bridge
     - 261,090
     - 4 s
     - liveness: every register access ends
   * - bridge, synchronizers as built
     - 278,943
     - 6 s
     - as above, with every synchronizer at two edges and ``reg_rst_n`` pulses that span no edge

Both are cut to one lane, two handles, two groups, a window of 2 with sequences modulo 4 and packets of one
or two fragments. The pipeline model leaves out the ingress path and feeds stage A directly, and keeps one
slot credit per memory. Neither model covers two lanes, the registers, the resets, the 128-cycle clear,
more than two fragments, the window of 8, the 18-bit sequence, malformed packets (review E2) or throughput.
They model revisions 1 to 4: neither holds revision 5's group window table with its write one edge after a
step and its read in stage A, nor the window and held-sequence checks, nor the release read hold, so they
do not check revision 5's changes.
A release-only step while another event waits in S2 needs three handles, which was checked in one run of
15.8 million states and is not part of ``make model``. The slot queue's read forwarding is not reached
at this size, so the directed bench run ``test=slots`` covers it.

``model/bridge.m`` holds revision 4's register bridge: the request and acknowledge levels, the bridge's
flops in both clocks, the request and acknowledge synchronizers, each taking one or two edges of its clock,
the reset synchronizers in ``reg_clk``, which release after one or two edges, and software that reads by the
four-phase handshake. Both resets come and go at any edge, at most twice each in a run, and ``core_clk``
gives at least three edges between two ``reg_clk`` edges, as it does at four times the ``reg_clk``
frequency where edges of the two clocks meet. It starts idle after both resets, or at power-up
with both resets low and every control flop high. Read data is a tag of the access and of the core reset
after which it was read. Its invariants are the interface's Core reset rule (a read performed before a core
reset is never answered after the release unless ``csr_ack`` had risen for it), that an answer carries its
own access's data, with no run left out, and that it holds while ``csr_ack`` is high. A request dropped
inside a core reset, or left by power-up, must never be performed. ``make model-bridge-revision2`` runs it
with revision 2's bridge, which fails the first invariant, and ``make model-bridge-revision3`` with revision
3's, which fails the second (runs/rev4-tests). The model holds ``core_rst_n`` low across at least two
``reg_clk`` edges (Revision 3) and ``reg_rst_n`` across one (Revision 4). A second run fixes every
synchronizer at two edges, as built, and lets ``reg_rst_n`` pulses span no edge. The model leaves out the
write side, multi-bit data and its skew, metastable values and a third edge of resolution, timing between
edges, the rows of the interface's Both resets table, the edge of the next take and the ``csr_ack`` edge
counts, which the bench's core reset sweep and both-resets run check. Its liveness property asks only that
every state can reach an idle state, which a further reset in the run can satisfy, so a hang that only a
reset clears would pass it.

Neither model found a fault in the design described here. The lane and ordering RTL was started before the
pipeline model was finished, and needed no change from its results. Variants with one rule broken each
failed: a completion overtaking its slot write, a pending clear that lands after the handle is free, a drop
that leaves its pending bit set, no release-only step, no context forwarding, no forwarding from the update
register, and a slot write two cycles late. The first is kept as ``tests/cases/model_completion_overtakes_write.patch``,
and ``make model-case`` shows the message model failing on it. Their traces became the bench's directed
cases in ``test=errors`` and ``test=slots``.

The models settled these points, which the interface specification states:

- A late packet counts against the eight packets of its group in flight until it is dropped.
- A duplicate fragment is the same fragment again. If two copies differ, the one checked first is kept.
- A stray fragment of a handle's previous packet is caught only until the handle's next packet completes.
