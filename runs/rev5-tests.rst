rev5-tests: the stray copy, held sequences and the rate for any index order, on revisions 4 and 5
=================================================================================================

Commits 9dec795 and a29d542 (``eco/rev5.patch`` and ``eco/rev5_tb.patch``), and aa34a34 for the orders sent in
step. The simulations of the first two sections are the four-state simulator's, on the sources that ``make
rev5-source`` writes, and on a copy of revision 4's sources with revision 5's bench patch applied. Sign-off's
bench check runs the same bench in Verilator.

Stray copies
------------

A copy of a fragment of a packet that has left, taken after its handle has carried a later packet, met a
closed context with another group and sequence and an empty bitmap, and was stored as the first fragment
of a new packet that nothing completes. Every later packet on the handle was then late. Revision 5 drops a
fragment that would open a packet when its sequence lies outside its group's window, from the expected
sequence E to E + 7 (doc/plan.rst, Revision 5).

``test_stray_copy`` runs at the end of ``test=held`` and alone as ``test=stray_copy``. Each case starts from
a core reset and counts edges from the rise of ``core_rst_n``:

- the interface's example: P (handle 461, group 31, sequence 0) at edges 170 and 171, Q (group 43) at 183,
  the copy of P's fragment 0 at 195 on port 8, R (group 116, sequence 0) at 225, and group 116 sequence 1 on
  handle 300; every packet must leave at its edge and in order, and the registers must read one late
  fragment (``FIRST_ERROR`` 0x821F01CD, kind 2, group 31, index 0, handle 461)
- the same with P a single-fragment packet, whose copy must be a late fragment, not a late packet
- copies of P and Q after the handle has carried three later packets
- a packet beyond its group's window (sequence 8 with E at 0), both of whose fragments are late, and its
  copy after another packet on the handle
- a second packet of group 9 sequence 2 that opens while 2 is in the window, and whose last fragment comes 13
  edges after the first packet of sequence 2 has left: it must complete, be dropped as a late packet
  (``FIRST_ERROR`` 0x830901CD) and free its handle for group 116's packet

.. code-block:: text

   revision 4 (+test=stray_copy):
   ERROR ... two-fragment packet: group 116 sequence 0 never left
   ERROR ... registers read PACKETS 2 (expected 4) FIRST_ERROR 0x827401cd (expected 0x821f01cd)
   ERROR ... single-fragment packet: registers read FRAGMENTS 6 (expected 5) LATE_FRAGMENTS 0 (expected 1) LATE_PACKETS 1 (expected 0) ...
   BENCH FAIL
   revision 5 with the window rule on every fragment, not only one that would open a packet:
   ERROR ... open packet behind the window: group 116 sequence 0 never left
   ERROR ... registers read FRAGMENTS 4 (expected 6) PACKETS 3 (expected 4) LATE_FRAGMENTS 2 (expected 0) LATE_PACKETS 0 (expected 1) ...
   BENCH FAIL
   revision 5:
   stray_copy, open packet behind the window: packets left in order 9/0 at 180 9/1 at 182 9/2 at 197 116/0 at 225
   BENCH PASS

The last case comes from the separate reading of revision 5 (doc/design_review.rst, W1), which the first
form of the rule failed.

Rate for random index orders
----------------------------

``test_any_order`` runs the workload with each packet's four indexes in a random order, every port offering
every cycle, 600 cycles to fill and 12,000 counted, once a seed from 1000 up, and fails any run under
24,000 fragments. It runs 32 seeds at the end of ``test=ports`` and as many as asked alone as
``test=any_order +repetitions=N``. The in-order workload is unchanged.

.. list-table:: Runs under 24,000 fragments in 12,000 cycles (test=any_order)
   :header-rows: 1

   * - Design
     - Random orders
     - Short
   * - revision 4 (credits from the next cycle, depth 6)
     - 48
     - 2 (seed 1001 at 23,998, seed 1012 at 23,997)
   * - credit counted in its return cycle, depth 6
     - 96
     - 4
   * - credits from the next cycle, depth 7
     - 400
     - 2
   * - revision 5 (credit in its return cycle, depth 7)
     - 400
     - 0
   * - credit in its return cycle, depth 8
     - 96
     - 0

The trials of depths and credit forms ran on copies of the sources with one line changed, before the window
rule's final form, which touches no credit. Release 1.8's revision 5 passed 96 seeds in the same way.

Orders sent in step
-------------------

Commit aa34a34 (release 1.9). With every port sending its k-th packet in the same order as every other port,
a lane's ports write one slot memory together and complete their packets together, and the release reads
then meet the next run of writes to the memory that completed them. A first copy of the bench, not kept,
alternated the orders 1, 2, 3, 0 and 0, 3, 2, 1 and gave runs of 16 writes to one memory: release 1.8's
revision 5 took 21,943 fragments in 12,000 cycles, a copy with ``SLOT_QUEUE_DEPTH`` 8 took 23,273, and one with
12 took 24,000 with five such lists, at the cost of five more entries in each of the 16 queues.

Revision 5 now holds a release read while a slot memory that it reads has a full write queue (doc/plan.rst,
Revision 5, Slot credits and release reads), with 4 queue entries and 7 slot credits. ``test_in_step_order``
runs eight lists at the end of ``test=ports`` and alone as ``test=in_step_order``: four lists that repeat
fixed orders, and four that draw an order for each packet number from a seed. The runs below are Verilator
builds of the bench with the sources that ``make rev5-source`` writes, and of the same bench on release
1.8's RTL.

.. list-table:: Fragments taken in 12,000 cycles (test=in_step_order)
   :header-rows: 1

   * - Orders
     - Release 1.8's RTL
     - Release 1.9
   * - 1230 then 0321
     - 21,943
     - 24,000
   * - 0123 then 3210
     - 21,943
     - 24,000
   * - 1230 then 0123
     - 22,592
     - 24,000
   * - 1230, 0321, 1023
     - 22,157
     - 24,000
   * - drawn, seeds 2004 to 2007
     - 23,496, 23,328, 23,375, 23,370
     - 24,000 each

.. code-block:: text

   release 1.8's RTL:  in_step_order: 8 of 8 runs took fewer than 24000 fragments
                       BENCH FAIL
   release 1.9:        in_step_order: 0 of 8 runs took fewer than 24000 fragments
                       BENCH PASS

On release 1.9 every bench run of sign-off's list passed, ``test=stray_copy`` passed, and ``test=any_order``
took 24,000 fragments in each of 200 further random orders (seeds 2000 to 2049, 3000 to 3049, 4000 to 4049 and
5000 to 5049) as well as
the 32 of ``test=ports``. The rate was measured, not proved. The plan gives the argument that a lane never
waits for a slot credit and what it leaves open: the completion credits, and a wait of every release of
about 256 cycles that traffic opening 255 packets on one lane and completing them with index 0 can cause,
found by a separate reading of the change and not simulated.

Copies of a second packet of a held sequence
--------------------------------------------

Release 1.10. A second packet with a sequence that its group held was stored until it completed, and then
dropped as a late packet. A stray copy of one of its fragments, taken after its handle had carried another
packet, met a closed context of another group and sequence, lay inside the window, and opened a packet that
nothing completes, so every later packet on the handle was dropped as late and the group of the first waited
for good. Each lane now also reads its group's window bitmap and drops a fragment that would open a packet on
a sequence that the group holds (doc/plan.rst, Revision 5, Group window check).

``test_stray_copy`` has two more parts. The first is the sequence of the interface's case: packet H (handle
484, group 127, sequence 1) complete and held at edge 168, a second packet Y of the same group and sequence on
handle 105 at edges 196 and 197, packet Z (group 15) on handle 105 at 236, a copy of Y's fragment 0 at 306, R
(group 109, sequence 0) on handle 105 at 362, R2 (group 109, sequence 1) at 366 and 367, and group 127's
sequence 0 at 462. Y's two fragments and the copy must be late fragments, and Z, R, R2 and group 127's two
packets must leave. The second sweeps a second single-fragment packet of a held sequence from 0 to 8 edges
after the fragment that completes the first, in the same lane and in the other, each from a core reset: below
5 edges it must open, complete and be dropped as a late packet, and from 5 edges on it must be a late
fragment, as the interface specification gives for an idle engine. The bench's model applies the rule at
once, and a guard fails any run in which it applies the rule less than 5 cycles after a completion, or with
``out_ready`` low since it, outside the sweep. The cases of ``test=errors`` and ``test=first_error`` that sent
a second packet of a held sequence after a wait now expect late fragments, and their late packets now open
before the packet that they clash with completes.

The runs are the four-state simulator's on the sources that ``make rev5-source`` writes, and on the same bench
with the RTL of release 1.9:

.. code-block:: text

   release 1.9's RTL (+test=stray_copy):
   ERROR ... second packet of a held sequence: group 109 sequence 0 never left
   ERROR ... second packet of a held sequence: group 109 sequence 1 never left
   ERROR ... registers read FRAGMENTS 10 (expected 8) PACKETS 3 (expected 5) LATE_FRAGMENTS 1 (expected 3)
             LATE_PACKETS 1 (expected 0) STATUS 0x00000106 (expected 0x00000102) FIRST_ERROR 0x837f0069 (expected 0x827f0069)
   ERROR ... held sequence in one lane, second packet 5 edges after the first: registers read FRAGMENTS 3 (expected 2)
             LATE_FRAGMENTS 0 (expected 1) LATE_PACKETS 1 (expected 0) ...
   BENCH FAIL
   release 1.10 (+test=stray_copy):
   ... second packet of a held sequence: packets left in order 15/0 at 246 109/0 at 372 109/1 at 377 127/0 at 472 127/1 at 473
   ... second packet of a held sequence: FRAGMENTS 8, PACKETS 5, LATE_FRAGMENTS 3, LATE_PACKETS 0, STATUS 0x102, FIRST_ERROR 0x827f0069
   BENCH PASS

On release 1.9's RTL ``test=held``, ``test=errors`` and ``test=first_error`` fail too, and every sweep point from
5 edges on fails in both lanes. On release 1.10 every run of sign-off's list, ``test=stray_copy``,
``test=core_reset_sweep`` and ``test=both_resets`` pass in the four-state simulator, and sign-off's bench check
passed the list in Verilator (runs/rev5-03). The held rule was not run with ``out_ready`` low, where the
interface gives no bound on the time to record a completion, nor at other clock periods.

What was not run
----------------

The handshake and pipeline models of ``make model`` do not hold the group window check or the release
read's hold. The bench runs at ``FIFO_DEPTH`` 6 only. The runs of orders in step were not repeated in the
four-state simulator.
