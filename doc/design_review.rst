Alkaid-ROB design review
========================

The plan was reviewed against the requirements before any design work, by working concrete cases through it
and recomputing its budgets. Each finding below gives the failing case, its severity, the fix made to the plan
or the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - O1
     - In the workload the ports of a lane fall into step and write one slot SRAM for eight cycles in a row.
       With the held write given priority over the release read, a release waited eight cycles and only 250
       packets left per 1000 cycles against 500.
     - serious
     - A release read always wins its SRAM. Each slot SRAM has a write queue of ``SLOT_QUEUE_DEPTH`` that
       drains in cycles without a read, the lane stalls only when the queue has no credit left, and a read
       takes the data of a queued write to its address. The workload run
       reached only 1,642 fragments per 1,000 cycles with four entries, so the queues are six deep
       (runs/synth-01).
     - ``test=workload`` (``fragments_per_kcycle``, ``packets_per_kcycle``), ``test=slots``
   * - O2
     - A lane merge that alternated strictly took four back-to-back fragments of one port every second cycle,
       and ``out_valid`` rose 13 cycles after the last one. Four fragments taken together on four ports leave
       after 13 cycles with any pipeline, because a lane checks one fragment per cycle.
     - serious
     - The merge alternates only when both sides have a candidate. The 12-cycle latency counts from the last
       fragment's acceptance, with fragments taken no faster than one per cycle, and the plan gives n + 9
       cycles for n fragments taken together.
     - ``test=latency`` (``idle_latency_cycles``), with fragments back to back on one port and spread over
       ports
   * - E1
     - A packet dropped as late by the ordering unit kept its pending bit, because only a release cleared it.
       Every later fragment of the handle was then late, and the group stalled.
     - serious
     - A drop clears the pending bit over the release path.
     - ``test=errors``, which reuses the dropped handle and checks that its next packet leaves
   * - E2
     - Fragments with indices 5, then 2 with the last flag, then 0 made a count equal to the last index plus
       one while fragment 1 was missing, so the packet completed and a stale slot was released.
     - serious
     - A last fragment below an index already taken is a duplicate, and a packet completes only when its
       last index is known and its bitmap holds every index up to it.
     - ``test=errors``, with that order
   * - E3
     - A counter or the output stage whose clock gate stayed closed during a core reset kept its value, so
       ``out_valid`` stayed high with a stale descriptor after the reset.
     - serious
     - Every gate's enable is ORed with its domain's synchronous reset.
     - ``test=core_reset`` with ``out_ready`` low at the reset, ``scripts/xcheck``
   * - E4
     - When ``out_ready`` fell, a slot read already issued returned data with no register free to take it,
       and a queued write could then overwrite the slot before the packet left.
     - serious
     - A four-entry output buffer whose credits are taken when the slot reads issue.
     - ``test=random,seed=1``, ``test=random,seed=2,pressure=heavy`` (random back-pressure during group runs)
   * - E5
     - After a core reset every group expects sequence 0, while senders that were not reset continue at their
       old sequence, which falls outside the window, so every packet is dropped.
     - serious
     - The specification states that a core reset discards every packet in flight and restarts every group at
       sequence 0, and that the senders restart with it. The testbench does the same.
     - ``test=core_reset``, in mid-traffic with an access in the first cycle after the reset ends
   * - E6
     - ``in<N>_ready`` and ``csr_ack`` came from flip-flops with a synchronous reset, so a transfer completed at
       the first edge in reset.
     - minor
     - Each is gated by its domain's synchronized reset after the flip-flop.
     - ``test=core_reset``, ``test=reg_reset``
   * - E7
     - An acknowledge already in the ``reg_clk`` synchronizer rose while the core logic was in reset.
     - minor
     - ``core_rst_n`` is synchronized into ``reg_clk`` and holds ``csr_ack`` low.
     - ``test=core_reset``, with a register access in flight
   * - B1
     - The cell ceiling of 100,000, with sign-off's factor of 1.5, allows three times the planned size, and
       50,000 was proposed.
     - serious, not adopted
     - Synthesis settings alone (kept registers, mapping for delay) move the count by half, so the ceiling
       stays at twice the planned size. The count against about 50,000 is a target of its own, set by
       ``FIFO_DEPTH``.
     - the first synthesis run, whose cell count goes into the plan, section Floorplan
   * - B2
     - The clock insertion and skew targets are not in the limits, and sign-off's clock figures count only
       the registers and leave out the macros' clock pins.
     - serious, not adopted
     - The project's own script measures both targets at SS over flip-flop and macro clock pins, and a miss
       stands in the pending list.
     - ``scripts/clock_report.tcl`` after every clock tree run
   * - B3
     - Sixty-four or more entry clock gates on unbalanced branches gave 84 ps of skew in a comparable tree,
       and a gate's delay at SS put gated branches near 356 ps of insertion.
     - serious
     - The budget is split into 230 ps from the root to the trunk taps and 100 ps through a gate and the leaf
       buffers. Gates stand at the taps, gated nets are listed to the tree builder, the gate and the clock
       buffers are LVT, and each FIFO falls back to one gate if the skew still fails.
     - ``scripts/clock_report.tcl`` in the first full pass
   * - B4
     - A placed slack of -62 ps leaves no room for the clock tree, whose derates and skew come on top.
     - minor, not adopted
     - The 5% screen on the trial netlist measures logic depth before repair. Closure with propagated clocks
       is judged in the first full pass.
     - the flow's CI check through global placement, and sign-off timing in the first full pass
   * - B5
     - Two slot rows of 111 um with touching macros broke the 2 um halos, and rows 42 um tall cannot both
       start on a row boundary in the planned core.
     - minor
     - The slot block is about 124 x 88 um with every origin on a row boundary, and the core, recomputed
       from the synthesized netlist, is 157.95 um (585 rows) tall (runs/place-02).
     - ``scripts/check_floorplan`` in CI

Second review
-------------

A second reading of the plan found three more cases. Each was worked through the design as it stands and
has a bench run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 40 15

   * - Case
     - Failing case
     - Outcome
     - Covered by
   * - 1
     - A late fragment that arrives after its packet's release reopens the handle's context. It then corrupts
       the next packet on the handle, or holds a packet that never completes and blocks its group.
     - Fixed. The context stays closed after the release with the released packet's group and sequence, and a
       fragment whose group or sequence differs from those of an open context is late.
     - ``test=errors`` (stray fragments after release), ``test=held``
   * - 2
     - With a slot write queue full, a completion can overtake its own packet's slot write, and the release
       sends a stale buffer entry.
     - Fixed. Slot credits are taken before the context read, so a write always enters its SRAM or its queue
       in the cycle in which the completion is sent.
     - ``test=slots``
   * - 3
     - A register access interrupted by a reset of one domain has no defined outcome and can hang the port.
     - Fixed in the specification. A ``csr_req`` found high after either reset is one new access, started
       once the crossing is idle and always acknowledged.
     - ``test=reg_reset``, ``test=core_reset``
   * - 4
     - A core reset asserted while the answer of a register access is already in the ``reg_clk``
       acknowledge synchronizer, with ``csr_ack`` still low, ends the access with its result from before the
       reset. A ``FIRST_ERROR`` read returned 0x817801f4 instead of 0 (runs/bench-01), and a write would take
       effect before the reset only. Severity: serious, in every release up to 1.3.1, since software that
       resets one egress pipe while it polls reads stale values.
     - Fixed in revision 3 (release 1.4) by a metal-only change on both revision 2 layouts: an access ends
       only outside the core reset's synchronizer in ``reg_clk`` (doc/plan.rst, Revision 3).
     - ``test=core_reset`` with revision 3's core reset sweeps, ``make core-reset-sweep`` (revision 2 fails,
       revision 3 passes at 1.25, 1.111 and 1.0 ns), ``make rev3-phase-scan``, ``make model`` and
       ``make model-bridge-revision2`` (runs/rev3-tests)
   * - 5
     - A register-port reset inside a core reset drops a request that the ``core_clk`` side can still perform
       after the release, from its request synchronizer, and its answer can end the next access with the
       dropped access's data. Found by the handshake model. Severity: serious, since a reset controller that
       resets a pipe and its register port together while a poll is in flight reads a wrong value with no
       error. With the built synchronizers it needs a ``reg_rst_n`` pulse that spans no ``reg_clk`` edge.
     - Fixed in revision 4 (release 1.6) by a metal-only change on the compact layout: the ``core_clk`` side
       answers only while the request is still up (doc/plan.rst, Revision 4). Revisions 1 to 3 keep the
       fault, and the interface gives their usage rule.
     - ``make model`` with the access check whole, ``make model-bridge-revision3``, ``test=both_resets`` and
       ``make both-resets`` (revision 3 fails at 1.25 ns, revision 4 passes at 1.25, 1.111 and 1.0 ns),
       ``make rev4-phase-scan`` (runs/rev4-tests)

Revision 4 review
-----------------

The fix of revision 4 and its rule were read separately, with only the interface's Reset section, the plan's
Revision 4 section and the handshake model, hunting failing cases at resets and clock ratios. That reading
ran the model and copies of it with the synchronizers fixed at two edges and with observers of the table's
rows, the next take and the ``csr_ack`` count (up to 2,305,994 states; the copies are not kept). It found no
case in which an access ends with another access's answer or a dropped or power-up request is performed,
with ``reg_clk`` running. It found two faults in the rule and nine minor points.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - The rule said that the port sees the core reset up to the second ``reg_clk`` edge after ``core_rst_n``
       rises. It sees it up to the second edge after the second ``core_clk`` edge after the rise, which can
       be the third edge, and a drop there is performed once. A bench built on the old count would expect a
       register-port reset alone and its take at edge 7, where the design takes at edge 3.
     - serious (rule)
     - The interface counts the core reset from the ``core_clk`` side's release, as the Core reset table
       does, and the table's second row covers every drop after the first ``core_clk`` edge after the rise.
       The bench's sweeps start where the drop comes at the third edge and must meet it.
     - ``make both-resets`` (runs/rev4-tests)
   * - R2
     - The rule put the next take no earlier than the third edge after the old answer falls. An answer that
       rises and falls between two edges delays nothing, and where the register-port reset comes before the
       core reset the port takes at the first edge after the drop, inside the core reset.
     - serious (rule)
     - The port takes the next access at the first edge with ``csr_req`` high, no earlier than the third edge
       after ``reg_rst_n`` rises, at which the answer was low two edges before. The bench judges that edge
       exactly, through ``csr_ack``, where it used to accept either of two edges, and adds a sweep with the
       register-port reset first.
     - ``make both-resets``; the take before the answer arrives is reached at 1.25 and 1.111 ns and cannot
       occur at 1.0 ns, where the answer always rises before the next ``reg_clk`` edge
   * - R3
     - The plan's argument said that the earliest take is two edges after the drop and that an answer up at
       the drop blocks it. A take one edge after the drop meets that answer.
     - minor
     - The argument covers that take: it happens only where ``core_rst_n`` fell just before the drop, and the
       port ends no access while it sees the core reset.
     - ``make model`` (both runs)
   * - R4
     - The model's four ``core_clk`` edges between two ``reg_clk`` edges are one more than four times the
       frequency gives where edges meet.
     - minor
     - The model runs with three. With two, revision 4 fails, so the fix has one edge of margin.
     - ``make model``
   * - R5
     - The model's synchronizers that pass a change at the first edge are faster than the built ones, so
       the model cannot check the table's second row or the edge counts.
     - minor
     - ``make model`` also runs every synchronizer at two edges with ``reg_rst_n`` pulses that span no edge.
       The rows and counts are judged by the bench only.
     - ``make model``, ``make both-resets``
   * - R6
     - The model checks only that no dropped request is performed before the release, and only reads.
     - minor
     - Open in the model. The bench judges all three rows, reads and writes, at three clock ratios.
     - ``make both-resets``
   * - R7
     - The model cleared its marks of a dropped request at an edge that takes nothing while the port still
       sees ``reg_rst_n``.
     - minor
     - The marks are cleared only at a take. The plan states that the ``core_clk`` side has taken the
       address and data before a new take can load them.
     - ``make model``
   * - R8
     - The model's liveness property is met where a further reset clears a hang.
     - minor
     - Open, stated in the plan (Protocol model). The bench's sweeps time every ``csr_ack`` edge.
     - ``make both-resets``
   * - R9
     - A request left by power-up is dropped only at a ``reg_clk`` edge. Where ``core_rst_n`` rises before
       ``reg_clk`` runs, the power-up request is performed.
     - minor, serious where a chip starts ``reg_clk`` after its reset
     - The interface asks for ``reg_clk`` edges with both resets low before the release of ``core_rst_n``.
     - not simulated; the bench runs ``reg_clk`` from the start
   * - R10
     - Where ``core_rst_n`` rises or the next ``core_clk`` edge comes within a flip-flop's setup and hold
       window of the dropping edge, either neighbouring row can occur. The plan gave the wrong reason why a
       drop before the rise is flushed.
     - minor
     - The interface says so, and the plan gives the reason from the two synchronizers' edge counts.
     - not simulated; the bench keeps every reset edge 40 ps off both clocks' edges
   * - R11
     - The answer's timing was worded loosely and names an internal event.
     - minor
     - Reworded with the edge that drops the access. It stays an internal event, which the bench rebuilds
       from the clocks' edge times.
     - ``make both-resets``

Compact outline review
----------------------

The plan's section on the compact outline was reviewed in a separate reading that had only the
specification, the compact layout's limits and the plan, after the first compact run had been placed and
before any setting was changed for a second. Each finding below was worked with numbers, and the plan was
corrected for each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C1
     - Nothing showed that the compact outline routes. The room beside the macros is 8.4% smaller than on
       the one earlier data point (runs/place-02), cells and padding fill 71.4% of it after placement and
       74% after the tree, and the north slot row's 632 pin nets must leave their channels southwards across
       the 5.52 um gap between the rows.
     - serious
     - The compact layout was routed before the outline was kept: global routing left no gcell edge short of
       tracks, and detailed routing and the hold ECO ended without a violation. The plan gives the fill of
       every channel and strip on that layout.
     - runs/compact-01, runs/compact-02, sign-off's routing and drc checks
   * - C2
     - The specification's 50% starting utilization needs a core of 35,034 um², more than the compact die
       may have.
     - minor
     - The compact outline's own die limit governs, and the floorplan check holds it to 65% +-5%. The
       specification's 50% stays the target of the 800 MHz outline.
     - ``make compact-check-floorplan`` in CI
   * - C3
     - The channel track counts used two bases, rows only for the slot pairs and the whole width for the
       context SRAMs. On the first basis the context channel and the group channel were short of tracks.
     - minor
     - Tracks are counted over the whole width, since halos keep out cells and not wires, and every channel
       then has more tracks than pin nets. The widths follow from the cells measured in each channel.
     - runs/compact-01 (channel fill)
   * - C4
     - A margin of 4 rows gives 2.3% more core, not 1%, and the plan gave no reason for 8.
     - minor
     - Corrected. The 8-row margin stays because the routed run closed with it.
     - runs/compact-02
   * - C5
     - The drop estimate cancelled a shrinking strap length that does not shrink, and scaled the cells'
       power density by the core area instead of the room left by the macros.
     - minor
     - Corrected to 1.9% to 2.2% per rail (estimate). Sign-off measures the drop.
     - sign-off's ir check
   * - C6
     - The placement density figures were off: cells with padding fill 71.4% of the room, and the tree and
       repairs add more than 400 um².
     - minor
     - Corrected with the measured figures of the routed layout.
     - runs/compact-01
   * - C7
     - The plan stated a 9% loss of the south span against a span of about 130 um.
     - minor
     - Release 1.1's south span is 140.4 um, two thirds of its core, so the 9% stands. The plan's table of
       release 1.1's pins said about 130 um and now says 140.4 um. The west FIFOs' narrowing beside the
       context SRAMs, from 48.3 to 30.8 um, is added.
     - ``make compact-check-abstract-order``, sign-off's frozen check (pin order)
   * - C8
     - The spare reach was stated as straight-line distances and not measured. Nine of the 5 by 4 grid's 20
       centres fall on the slot block.
     - minor
     - The spare report measured 65.7 um on the 5 by 4 grid, over the 55 um reach, so the compact layout keeps
       release 1.1's 6 by 5 grid.
     - ``make compact-spares``, runs/compact-02
   * - C9
     - The 800 MHz block's 53.5% is of its core, not its die, and the hold at FF was said not to depend on
       the outline, while the input ports' hold follows the tree's arrival at FF.
     - minor
     - Corrected. Hold at FF is judged on the compact layout's own repair.
     - sign-off's slack check at FF

Revision 5 review
-----------------

The window check, the slot credit change and the shift-mode ``scan_en`` of revision 5 were read separately,
with only the requirements and the plan's and interface's sections on the pipeline, errors, handles, reset
and revision 5, and nothing run. The reading found one serious fault and five minor points. The fault was
mended before the layout of release 1.8.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - W1
     - A second packet of a sequence that its group holds opens while the sequence is in the window, and its
       last fragment is checked after the first packet has left. With the window rule on every fragment, the
       last fragment was late, the packet never completed, and its handle stayed busy until a core reset,
       where revision 4 completes it and drops it as a late packet.
     - serious
     - The window rule applies only to a fragment that would open a packet. The packet completes, is dropped
       as a late packet and frees its handle.
     - ``test=held`` (stray copies), the straddling late packet
   * - W2
     - A stray fragment taken after a core reset, or after its group has advanced 2\ :sup:`18` - 8 or more
       sequences past it, passes the window and opens a packet that nothing completes.
     - minor
     - Stated as a limit in the interface (Errors). The window cannot tell such a copy from a new packet.
     - none
   * - W3
     - The rate of 2 fragments a cycle was claimed for any order of indexes, but measured on random orders
       only. Every port of a lane alternating the orders 1, 2, 3, 0 and 0, 3, 2, 1 in step gives runs of 16
       writes to one slot memory.
     - minor
     - A deeper queue does not mend it: 2 of 8 such runs fell short at depth 7 (21,943 and 22,421 fragments),
       and every run at depth 8 (23,273). Release reads now wait while a slot memory that they read has four
       queued writes, so that a lane never waits for a slot credit (the plan, Revision 5, Slot credits and
       release reads). Eight lists of orders in step then take 24,000 fragments each.
     - ``test=ports`` and ``test=in_step_order`` (orders in step), runs/rev5-tests
   * - W4
     - The plan gave the pending bit's clear at the end of the read cycle in one section and at edge S + 3 in
       another.
     - minor
     - Revision 5's argument now gives only what the release request's register fixes: ``clear_valid`` in
       cycle S + 2 at the earliest.
     - none needed
   * - W5
     - A fragment taken within two cycles of its group's advance is checked against the old or the new
       expected sequence, and no concurrent-events row says which.
     - minor
     - The interface checks against E "as it stands when the engine checks it"; for legal traffic the two
       cases agree, because a fragment of sequence E + 8 can only be sent after packet E has left. Only
       strays and late packets near the advance differ, and both outcomes drop them. No row added.
     - none
   * - W6
     - The interface's chain lengths (1,979 and 1,978) cannot hold for revision 5, which adds 2,304 table
       flip-flops.
     - minor
     - The interface gives revision 5's chains from its stitched netlist.
     - ``make compact5-check-scan-stil``, the scan shift of the routed netlist

Release read hold review
------------------------

The release read hold of release 1.9 was read separately, with only the requirements, the plan's sections on
the pipeline, slot conflicts and credits, back-pressure and revision 5, and the RTL change, and nothing run.
The reading found no deadlock, overflow, stale read or change of release order, and checked the plan's four
bounds (queue, writes outstanding, credits in use, length of a run while a read waits) against the RTL. It
found two minor points and left one open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - H1
     - With the hold, no slot write queue ever holds more than four entries, so three of the seven entries of
       each of the 16 queues, with their forwarding logic, could never be written.
     - minor
     - The queues have 4 entries (``SLOT_QUEUE_DEPTH``), and the 7 slot credits are counted apart
       (``SLOT_CREDITS``).
     - ``test=in_step_order``, ``test=ports``, runs/rev5-02
   * - H2
     - The plan said that a drop never waits. A drop behind a waiting read waits with it.
     - minor
     - The plan says so, as it already held behind a read short of output credits.
     - none needed
   * - H3
     - Every packet reads slot memory 0 and the release queue serves both lanes in order, so traffic that
       opens up to 255 packets on one lane and completes them with index 0 can hold every release for about
       256 cycles.
     - open
     - Stated in the plan as a limit of the argument. Not simulated.
     - none

Held-sequence rule review
-------------------------

The held-sequence rule of release 1.10 was read separately, with only the requirements, the plan, the
interface's Packet completion, Handles and Errors sections and the RTL change. The reading stepped cases
through the RTL and ran its own simulations: 232 placements of a copy of a dropped second packet's fragment
(the copy never opened a packet, where release 1.9's RTL opened one in 42), 74 copies of a released packet's
fragment around the release, and 24 random runs of legal traffic with ``out_ready`` low 40% of the time and
across the sequence wrap, with no fragment or packet dropped. It timed the routed layout at SS: the new
path into ``check_held`` has 188.5 ps to spare. It found no serious fault and six minor points.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - The interface gave 5 cycles from the held packet's last fragment, but a held packet of four fragments
       taken in one cycle is recorded only for a fragment taken 8 cycles after them, because one lane
       checks one fragment a cycle.
     - minor
     - The interface's Errors section gives the boundary from the edge at which the lane checks the held
       packet's last fragment, for any take pattern.
     - ``test=stray_copy``, the boundary sweep with a held packet of one fragment and of four taken at one
       edge; no case takes the held packet's fragments several to a cycle before its last edge
   * - R2
     - The plan's outline figures were those of release 1.9's layout, 1,024 flip-flops fewer.
     - minor
     - The plan gives release 1.10's figures.
     - runs/rev5-03
   * - R3
     - ``ID`` reads 0x524F4205 on releases 1.8, 1.9 and 1.10, but only release 1.10 counts a second packet of
       a held sequence as late fragments, so software cannot tell which rule it meets.
     - open
     - Stated in the interface (Registers). A new value would rename the revision, which the change does not
       ask for.
     - none
   * - R4
     - The revision 2 ``FIRST_ERROR`` table named three late rules, where revision 5 has five.
     - minor
     - The row now reads any late rule of the error table.
     - ``test=first_error``
   * - R5
     - A packet whose fragments are all dropped as late fragments was left by the Handles and Packet
       completion sections to keep its handle busy and to count against the eight in flight for good.
     - minor
     - The interface says that such a packet never opens, keeps no handle and does not count.
     - none needed
   * - R6
     - The protocol models hold no part of revision 5's group window table or its checks, and the plan did not
       say so.
     - open
     - The plan lists it under Protocol model. The models are not extended in this change.
     - none
