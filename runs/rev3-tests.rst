rev3-tests: the core reset fault, its bench sweep and the handshake model
========================================================================

Commits 7e5a271 (revision 3's RTL), 9e6ab5c (handshake model), 9a792b6 (revision 3's bench) and 01332fe
(``make core-reset-sweep`` and ``make rev3-phase-scan``). The simulations below are the four-state
simulator's on the sources that ``make rev3-source`` writes, unless a line says otherwise.

Cause and fix
-------------

A core reset clears the bridge's ``acknowledge`` in ``core_clk`` at once, but its synchronizer in
``reg_clk`` can still carry the old level. Revision 2 ended the access at the next ``reg_clk`` edge with the
``read_data_hold`` of before the reset, and ``csr_ack`` rose with it after the release. Revision 3 ends an
access only where the core reset's own synchronizer in ``reg_clk`` is low, so the access stays open, the
``core_clk`` side performs it again after the release and its new answer ends it (doc/plan.rst, Revision 3).

Core reset sweep
----------------

Run ``test=core_reset_sweep`` moves the fall of ``core_rst_n`` one ``core_clk`` cycle at a time over a read
and then over a write in flight, from before ``csr_req`` is taken to three offsets after ``csr_ack`` has
risen. Offset k puts the fall 0.37 of a cycle after ``core_clk`` edge (s + k - 4), where s is the edge that
first samples the request, and ``core_rst_n`` stays low for four ``reg_clk`` cycles, the interface's minimum.
The target register holds a value other than its reset value before each access. Each offset is judged by
the interface's revision 3 table: the row from where the fall lies against the ``reg_clk`` edge at which
``csr_ack`` rises without a reset, ``csr_ack`` low just after the fall, the exact ``reg_clk`` edge at which
``csr_ack`` rises (or is high again), counted from the clocks' edge times, and the value read or left by the
write. Each sweep must change its outcome exactly once. ``test=core_reset`` runs both sweeps after its own
checks, because sign-off's limit of 12 bench runs leaves no room for a run of their own.

.. code-block:: text

   $ make core-reset-sweep
   RTL         core_clk  reg_clk   verdict  crossing   first error
   revision 2  1.25      0.313     FAIL     11         ERROR at cycle 1600: core_reset_sweep: read offset 11: csr_ack rose at reg_clk edge 2 after core_rst_n rose, the table gives edge 4 (access
   revision 2  1.111     0.313     FAIL     none       ERROR at cycle 8404: core_reset_sweep: read offset 12: csr_ack rose at reg_clk edge 2 after core_rst_n rose, the table gives edge 4 (access
   revision 3  1.25      0.313     pass     19 19
   revision 3  1.25      0.869     pass     20 20
   revision 3  1.111     0.313     pass     21 21
   revision 3  1.111     1.593     pass     18 22
   revision 3  1.0       0.313     pass     19 19
   revision 3  1.0       0.869     pass     18 18
   core-reset-sweep: revision 2 failed all 2 runs, as it must, and revision 3 passed all 6

The crossing is the first offset at which the access keeps its result from before the reset, for the read
and for the write. On revision 2 the read offsets 11 to 18 at 1.25 ns returned the value from before the
reset (``read 0x5a5a000b, expected 0x00000000``) with ``csr_ack`` at the second ``reg_clk`` edge after the
release instead of the fourth, and the write sweep left ``register 0x020 holds 0x00000000 after the reset,
expected 0xc3c3000b``. At 1.111 ns revision 2 failed from read offset 12, and the bench's limit of 20 errors
ended that run before its write sweep. Revision 2 also fails the run's ``ID`` read, which the target leaves
aside. The eight runs took 1.1 s together.

On revision 3 the ``csr_ack`` edge of every access performed after the release was the fourth or fifth
``reg_clk`` edge after ``core_rst_n`` rose, as the phase gives, and each matched the table's third
``reg_clk`` edge after the fifth ``core_clk`` edge. With no reset, ``csr_ack`` rose at the third edge after
the take at 1.0 ns, and at 1.111 ns where the first ``core_clk`` edge fell just after the take. The
interface allows one edge fewer above four ``core_clk`` cycles a ``reg_clk`` cycle, and the bench does not
judge that count.

Phase scans
-----------

.. code-block:: text

   $ make rev3-phase-scan                                            (65 runs, 6 s)
   rev3-phase-scan: test=errors passed at all 13 start times
   rev3-phase-scan: test=core_reset passed at all 13 start times
   rev3-phase-scan: test=reg_reset passed at all 13 start times
   rev3-phase-scan: test=ingress passed at all 13 start times
   rev3-phase-scan: test=first_error passed at all 13 start times

   $ make phase-scan                                                 (revision 2, as in runs/bench-01)
   phase-scan: test=core_reset FAILED at reg_clk start 0.101 0.527 1.167 1.593 2.233 ns: ERROR at cycle 2064: read in flight across a core reset gave 0x817801f4, expected the reset value 0

``test=core_reset`` with the sweeps inside passed at all 13 ``reg_clk`` start times at each of 1.0, 1.111
and 1.25 ns (39 runs). Every run of the design file gave BENCH PASS on revision 3 at 1.25 ns, and the same
13 runs and the six sweep settings passed in Verilator, whose sweep lines matched the four-state
simulator's. The Verilator build took 11 to 12 minutes.

Handshake model
---------------

``model/bridge.m`` (doc/plan.rst, Protocol model) passed on revision 3 with 396,837 states, 1,668,803 rules
fired, in 5 s on four threads, every cover hit and the liveness property proved. ``make
model-bridge-revision2`` failed revision 2's bridge in 5,044 states on ``invariant "read from before a core
reset answered after its release" failed``. Its trace: a read is performed and ``acknowledge`` rises;
``core_rst_n`` falls while the synchronizer's first stage holds 1, so ``acknowledge_reg`` still rises in the
reset; ``core_rst_n`` rises two ``reg_clk`` edges later; at the edge where ``core_reset_reg`` releases the
bridge ends the access and ``csr_ack`` rises with the old data, while the ``core_clk`` side performs the read
again.

Variants run on copies of the model, not kept in the repository:

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
   * - both synchronizers fixed at two edges, any low time of ``core_rst_n``
     - pass, 454,007 states
   * - each synchronizer one or two edges, ``core_rst_n`` low across 0 or 1 ``reg_clk`` edges
     - the access check fails
   * - a register-port reset keeps the request inside a core reset, access check whole
     - pass, 299,341 states; the same RTL left ``request`` unknown after power-up in the four-state reset
       check, and was not taken
   * - revision 3 with the access check whole
     - fails: a request dropped by a register-port reset inside a core reset is performed after the release,
       and its answer ends the next access

The last row is open in every revision (doc/design_review.rst, second review, case 5), and ``make model``
skips those runs in its access check.

What was not run
----------------

- The model leaves out writes, multi-bit data, metastable values, a third edge of resolution and the
  ``csr_ack`` edge counts. The bench covers the write and the counts at three clock ratios and a few phases,
  without metastability.
- No simulation drops a request in both resets close to the core reset's release.
- The sweep was not run on a gate-level netlist.
