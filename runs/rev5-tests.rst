rev5-tests: the stray copy and the rate for any index order, on revisions 4 and 5
=================================================================================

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

What was not run
----------------

The handshake and pipeline models of ``make model`` do not hold the group window check or the release
read's hold. The bench runs at ``FIFO_DEPTH`` 6 only. The runs of orders in step were not repeated in the
four-state simulator.
