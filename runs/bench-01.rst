bench-01: concurrency sweeps that compare at any clock ratio
============================================================

Commits 9f099c9 (bench and revision 2 patch), f2f444c (``make errors-ratios`` and ``make phase-scan``),
47f69d5 (the bench's time from a 1 ps module, for Verilator) and 03040ad (the register-port reset rule as a
bound above four times). The runs below are the four-state simulator's, on the revision 2 sources that
``make eco-source`` writes, unless a line says otherwise; those that were run before 03040ad were run again
after it and printed the same.

Cause
-----

Run ``test=errors`` ends with three concurrency sweeps. Each moves an error one ``core_clk`` cycle at a time
over a register write (a ``DUPLICATES`` write, a ``STATUS`` clear and a ``FIRST_ERROR`` clear), and the run
then asks that the counter write's outcome change exactly one offset later than the ``STATUS`` clear's, and
the ``FIRST_ERROR`` clear's at the same offset as the ``STATUS`` clear's. Each iteration started on a falling
``reg_clk`` edge and counted the error's offset in ``core_clk`` edges from there. The write reaches
``core_clk`` at the first ``core_clk`` edge after the rising ``reg_clk`` edge that takes ``csr_req``. At 1.25
ns (four ``core_clk`` cycles a ``reg_clk`` cycle) that edge is always the 39th after the iteration's start. At
1.111 ns (4.5) it is the 43rd or the 44th, depending on the phase of the start, which changes from one
iteration to the next. The offsets of different iterations, and so of the three sweeps, did not share a scale,
and all three sweeps crossed at offset 41.

Fix
---

The sweep keeps its 80 iterations, its outcome checks and its comparison. Each iteration now predicts, from
the times of the last ``core_clk`` edges and the ``reg_clk`` period, the ``core_clk`` edge that first samples
the write, and places the error ``k - 39`` edges after it. At 1.25 ns that is the old placement. A third
branch of the iteration notes the ``core_clk`` edge count at the ``reg_clk`` edge that took the request, and
the run fails if the predicted edge is not the next one, or if a ``core_clk`` edge falls at the very time of
that ``reg_clk`` edge. Counting from the sampling edge was chosen over starting each iteration at one phase,
because a phase that repeats exists only where the ratio does, while the sampling edge exists at every ratio.
A plusarg ``+reg_start_ns`` moves the first ``reg_clk`` edge (0.313 ns by default). Each sweep prints the
range of edges from its iterations' starts to the sampling edge. The bench takes the time in ps from a small
module whose time unit is 1 ps: in Verilator, ``$realtime`` within a task or an always block reads whole ns,
which made the first version's prediction fail its own check there.

Diff: the release 1.1 bench gains 104 lines and loses 8 (66 of the added lines are code, the rest comments
and blank lines). Revision 2's bench, rebuilt from the regenerated ``eco/tb.patch``, gains 144 lines and
loses 26 against release 1.3's; the patch's part for the reference model is unchanged. The patch holds
release 1.2's changes and, beyond them, only the phase changes to code that revision 2 alone has (below).

.. list-table:: Other places that count ``core_clk`` edges against ``reg_clk`` edges
   :header-rows: 1

   * - Place
     - What was done
   * - ingress opening sweep (revision 2)
     - made phase-independent: the core reset release and the write are placed from the clocks' edge times
       rather than from ``edge_count`` modulo 4, and the write's ``core_clk`` edges count from the edge that
       takes it, ignoring a ``core_clk`` edge in the 10 ps after the ``reg_clk`` edge. Its exact checks of
       ``in_ready`` and the first fragment now hold from four ``core_clk`` cycles a ``reg_clk`` cycle up
       (before: at four alone); the ``csr_ack`` edge count, which follows the ratio, stays judged at four
       alone
   * - every ``CONTROL`` write's ``in_ready`` expectation (revision 2)
     - the same: counted from the ``core_clk`` edge that takes the write, exact from four times up
   * - lane sweep and late packet sweep (revision 2)
     - comment: both events count ``core_clk`` edges from each other after ``FIRST_ERROR`` was cleared and
       read back, so the phase does not enter
   * - ``CONTROL.ingress_enable`` in run ``test=errors``
     - comment: the edges count from the end of the access, after ``csr_ack`` rose and fell
   * - core reset with a write in flight, ``STATUS`` read during the clearing
     - comment: the write is performed on either side of the reset, and the read is judged by where it falls
   * - core reset with a read in flight
     - comment: its outcome does depend on the phase at other ratios than four; see the fault below
   * - register-port reset rule
     - exact at four ``core_clk`` cycles a ``reg_clk`` cycle, where every ``reg_clk`` edge falls at one phase
       of ``core_clk`` (comment). With a faster ``core_clk`` it was not judged; it is now judged as a bound
       there (below)

Crossings
---------

The offset is ``k`` of the sweep, so that 39 is the edge that first samples the write; the three numbers are
the first offsets with the later outcome of the counter write, the ``STATUS`` clear and the ``FIRST_ERROR``
clear.

.. list-table:: Before: release 1.3's bench (commit 77b65ea), ``reg_clk`` from 0.313 ns
   :header-rows: 1

   * - ``core_clk``
     - Crossings
     - Run
   * - 1.25 ns
     - 37, 36, 36
     - pass
   * - 1.111 ns
     - 41, 41, 41
     - FAIL: "same-cycle outcomes: counter write at offset 41, STATUS clear 41, FIRST_ERROR clear 41"
   * - 1.0 ns
     - 46, 45, 45
     - pass

``make errors-ratios`` on commit f2f444c, after:

.. code-block:: text

   core_clk  reg_clk   crossings    sampled at     verdict
   1.25      0.313     37 36 36     39 to 39       pass
   1.111     0.313     37 36 36     43 to 44       pass
   1.111     0.869     37 36 36     43 to 44       pass
   1.111     1.593     37 36 36     43 to 44       pass
   1.0       0.313     37 36 36     48 to 48       pass

The same target patches ``tests/cases/counter_write_keeps_increment.patch`` into a copy of the RTL, under
which a counter write keeps the increment that meets it. Every run fails the comparison:

.. code-block:: text

   1.25      0.313     36 36 36     39 to 39       FAIL  same-cycle outcomes: counter write at offset 36, STATUS clear 36, FIRST_ERROR clear 36
   1.111     0.313     36 36 36     43 to 44       FAIL  same-cycle outcomes: counter write at offset 36, STATUS clear 36, FIRST_ERROR clear 36
   1.111     0.869     36 36 36     43 to 44       FAIL  same-cycle outcomes: counter write at offset 36, STATUS clear 36, FIRST_ERROR clear 36
   1.0       0.313     36 36 36     48 to 48       FAIL  same-cycle outcomes: counter write at offset 36, STATUS clear 36, FIRST_ERROR clear 36
   errors-ratios: pass

At 1.25 ns every run of both benches prints what release 1.3's benches printed, line for line, apart from
the new line of each sweep: the ten runs of release 1.1's bench on release 1.1's RTL and the twelve runs of
revision 2's bench on revision 2's RTL were compared. In Verilator, sign-off's bench check (``--only bench``)
passed on release 1.1 at 1.25 ns (14 of 14 items) and on the 900 MHz grade at 1.111 ns (16 of 16), where run
``test=errors`` crossed at 37, 36, 36 with the write sampled 43 to 44 edges after an iteration's start. All twelve runs of revision 2 passed at 1.111 ns with
``reg_clk`` from 0.313 and from 0.869 ns. At 1.0 ns eleven passed and ``test=core_reset`` failed, as it does
with release 1.3's bench.

Phases
------

``make phase-scan`` runs five runs of revision 2 at 1.111 ns with ``reg_clk`` starting at thirteen times from
0.101 to 2.447 ns:

.. code-block:: text

   phase-scan: test=errors passed at all 13 start times
   phase-scan: test=core_reset FAILED at reg_clk start 0.101 0.527 1.167 1.593 2.233 ns:
     ERROR at cycle 2064: read in flight across a core reset gave 0x817801f4, expected the reset value 0
   phase-scan: test=reg_reset passed at all 13 start times
   phase-scan: test=ingress passed at all 13 start times
   phase-scan: test=first_error passed at all 13 start times

Before the 10 ps correction above, ``test=ingress`` failed at two of the thirteen start times by one edge.
At 1.25 ns, ``test=core_reset`` and ``test=ingress`` passed at all thirteen start times and
``test=reg_reset`` at the eleven tried.

Register-port reset rule above four times
-----------------------------------------

The first sign-off of the grade with the fixed sweeps (``--release`` at commit 5880b74, SIGNOFF PASS with 30
checks, not kept as the release's run) caught 27 of 30 mutants, one fewer than revision 2 at 1.25 ns. The
third survivor inverts ``acknowledge_reg`` where the register bridge keeps a request through a register-port
reset, so that the bridge drops an access still in flight and takes the next one early. At 1.25 ns run
``test=reg_reset`` kills it through the register-port reset rule, which the bench judged at four
``core_clk`` cycles a ``reg_clk`` cycle alone. The interface's Register-port reset section allows a faster
``core_clk`` to take an edge off the round trip (the old access gone at edge 6, ``csr_ack`` at the third
edge). With ``core_clk`` faster than four times, the bench now follows the port with those shorter counts
and fails where ``csr_ack`` is high while they still give it low. With that mutant patched into a copy of
revision 2, run ``test=reg_reset`` failed at all thirteen start times of ``reg_clk`` at 1.111 ns ("csr_ack is
1 after reg_clk edge 764, the reset rule gives 0 (access taken at 763)" at 0.313 ns); the RTL passed at all
thirteen and at 1.0 ns.

Fault found: a read in flight across a core reset
-------------------------------------------------

Run ``test=core_reset`` raises a read of ``FIRST_ERROR`` and asserts the core reset three falling
``reg_clk`` edges later, with ``csr_ack`` still low; the bench checks that. The interface's Core reset
section says that such an access is performed after the release on the reset values, so the read must return
0. Where the read's answer has already reached the ``reg_clk`` synchronizer of the acknowledge when the reset
comes, the register bridge ends the access at the next ``reg_clk`` edge with the read data from before the
reset, and ``csr_ack`` rises after the release with it (0x817801f4). The bench's placement reaches that window
at 1.0 ns, and at five of thirteen phases at 1.111 ns; at 1.25 ns the bench's placement does not, but a copy of
the bench that delayed the reset by 1.0 to 4.5 ns after the same falling edge, with ``csr_ack`` still low,
failed in the same way at 1.25 ns. The fault is in the design's crossing, in every release; this job changes
no RTL, and the case stays in the bench as it is. Sign-off runs the bench with ``reg_clk`` from 0.313 ns,
where the run passes at both 1.25 and 1.111 ns.
