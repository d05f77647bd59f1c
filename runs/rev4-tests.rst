rev4-tests: the register-port reset inside a core reset, its model and bench runs
==================================================================================

Commits 4f7b621 (the corrected rule, the model with three ``core_clk`` edges a ``reg_clk`` cycle and its
built-synchronizer run) and 987503d (revision 4's bench as run below). The simulations are the four-state
simulator's on the sources that ``make rev4-source`` writes.

Cause and fix
-------------

Both resets together drop the request in ``reg_clk``, so that a request left by power-up is never performed.
Close to the release of ``core_rst_n`` the ``core_clk`` side could still take the dropped request from its
synchronizer, perform it and raise its answer whether or not the request was still up. Where the port took
the next access before that answer reached it, the answer ended the next access with the dropped access's
data. In revision 4 the ``core_clk`` side answers only while the request is up, and its answer to a dropped
request falls at the third ``core_clk`` edge after the drop at the latest (doc/plan.rst, Revision 4).

Handshake model
---------------

.. code-block:: text

   $ make model                                                    (4 min 20 s, eight threads)
   model bridge: 261090 states, 1661270 rules fired in 4s, No error found
   model bridge_built: 278943 states, 1880715 rules fired in 6s, No error found
   $ make model-bridge-revision3
   model-bridge-revision3: the model failed on the dropped request's answer, as it must
   	invariant "answer carries another access's data" failed
   $ make model-bridge-revision2
   model-bridge-revision2: the model failed on the read answered from before the core reset, as it must

Both bridge runs check every access whole, with no run left out, hit every cover and prove the liveness
property. ``bridge`` lets each synchronizer take one or two edges and holds ``reg_rst_n`` low across one
``reg_clk`` edge. ``bridge_built`` fixes every synchronizer at two edges, as built, and lets ``reg_rst_n``
pulses span no edge. Both allow three ``core_clk`` edges between two ``reg_clk`` edges. The revision 3 and
revision 2 failures came after 5,993 and 5,883 states, figures that move with the threads' schedule (17,789
in an earlier run of the same target). In revision 3's trace ``reg_rst_n`` falls one ``core_clk`` edge before ``core_rst_n`` rises, the
``core_clk`` side leaves its reset two ``core_clk`` edges after the rise with the request still in its
synchronizer, the port drops the request at the next ``reg_clk`` edge, the ``core_clk`` side performs and
answers it, and the answer ends the port's next access.

Variants run on copies of the model, not kept in the repository:

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
   * - revision 3, every synchronizer at two edges, ``reg_rst_n`` spanning no edge (commit 4f7b621)
     - fails, "answer carries another access's data", 13,382 states
   * - revision 4 with two ``core_clk`` edges between two ``reg_clk`` edges (commit 4f7b621)
     - fails, "answer carries another access's data", 13,768 states: the fix has one edge of margin
   * - revision 4, synchronizers of one or two edges, ``reg_rst_n`` spanning no edge (commit 03d4ef6, four
       ``core_clk`` edges)
     - fails, 17,160 states: a reset seen at one edge only lets the port take an access before an answer
       leaves the synchronizer, which the built synchronizer does not do
   * - revision 3, synchronizers at two edges, ``reg_rst_n`` low across one edge (commit 03d4ef6)
     - pass, 306,589 states: revision 3's fault needs a ``reg_rst_n`` pulse that spans no ``reg_clk`` edge

A separate reading of the rule also ran copies of the model with observers of the table's rows, the edge of
the next take and the ``csr_ack`` edge count of the next access, with every synchronizer at two edges, and
found them to hold in up to 2,305,994 states (doc/design_review.rst, Revision 4 review). Those copies are
not kept, and ``make model`` does not check the rows or the counts.

Both-resets sweeps
------------------

Run ``test=both_resets`` makes four sweeps, each over a read and then a write in flight. The target register
holds a value other than its reset value, and the next access is a read of ``ID`` after a read and a write of
another counter after a write, both raised while ``reg_rst_n`` is low. Positions move one ``core_clk`` cycle
at a time, and every reset edge is kept at least 40 ps off both clocks' edges.

- short: ``reg_rst_n`` low for 2.5 ns between two ``reg_clk`` edges inside a core reset, the release of
  ``core_rst_n`` moved from where the port first sees the core reset at the third edge after the rise to
  beyond the release of ``reg_rst_n``
- long: as short, with ``reg_rst_n`` low for 10.73 ns over two edges, after the ``core_clk`` side answered
- core inside: ``core_rst_n`` low inside a register-port reset, the release of ``reg_rst_n`` moved over that of
  ``core_rst_n``
- reg first: ``reg_rst_n`` low for 2.5 ns just after the take, the fall of ``core_rst_n`` moved up to the last
  edge that still sees the register-port reset

Each position is judged by the interface's Both resets section: the row of the table from where the dropping
edge lies, ``csr_ack`` low just after each reset falls, one rise of ``csr_ack`` at the edge that the rule
gives for the next access and none while the port sees a reset, one fall at the first edge after ``csr_req``
drops, the value that the next read returns, and for a write what both writes left. A sweep must meet the
cases it is for: rows 1, 2 and 3 (row 3 where a take leaves 100 ps to place the release), a drop at the third
edge after ``core_rst_n`` rises, and in the reg first sweep a take before the old answer reached the port
where the clock ratio allows it. ``test=reg_reset`` runs the four sweeps at its end, because sign-off's limit
of 12 bench runs leaves no room for a run of their own.

.. code-block:: text

   $ make both-resets                                              (7 runs, about 30 s)
   RTL         core_clk  reg_clk start verdict  first error
   revision 3  1.25      0.313         FAIL     ERROR at cycle 1216: both_resets: short read offset 11: csr_ack rose 1 times, first at edge 10, the interface gives one rise at edge 13
   revision 4  1.25      0.313         pass
   revision 4  1.25      0.869         pass
   revision 4  1.111     0.313         pass
   revision 4  1.111     1.593         pass
   revision 4  1.0       0.313         pass
   revision 4  1.0       0.869         pass
   both-resets: revision 3 at 1.25 ns fails at short read offset 11: core_rst_n   2649 to  33593, reg_rst_n  31070 to  33570 ps, releases     23 ps apart; drop at edge 7 (2 after core_rst_n rose), row 2, no answer; next taken at edge 9 (3 after reg_rst_n rose), csr_ack at edge 10 (expected 13); next read 0x00000000
   both-resets: revision 3 failed at 1.25 ns with reg_clk from 0.313 ns, as it must, and revision 4 passed all 6 runs

Revision 3 fails where ``reg_rst_n`` rises 23 ps before ``core_rst_n``: the dropped read is performed, its
answer ends the next read at edge 10 with the dropped register's value after the core reset (0), and the
write sweep fails the same way at the same offset. Run by hand with the same bench, revision 3 also failed at
1.25 ns from 0.869 ns and at 1.111 ns from 0.313 ns, and passed the sweeps at 1.111 ns from 1.593 ns and at
1.0 ns from both starts, where its stray answer never meets the next access. Every run of revision 4's bench
also fails revision 3's ``ID``, which the target leaves aside.

Revision 4's sweeps at 1.25 ns from 0.313 ns:

.. code-block:: text

   short read sweep: 16 offsets, core_rst_n released -9977 to 8773 ps from reg_rst_n; rows 1/2/3 at 6/9/1; next access taken at edge 3/4/5 after reg_rst_n rose at 11/5/0, 0 in the core reset; drop at the third edge after core_rst_n rose at 4; errors 0
   long read sweep: 19 offsets, core_rst_n released -18207 to 4293 ps from reg_rst_n; rows 1/2/3 at 9/9/1; next access taken at edge 3/4/5 after reg_rst_n rose at 19/0/0; drop at the third edge after core_rst_n rose at 4; errors 0
   core inside read sweep: 18 offsets, core_rst_n released 14375 to -6875 ps from reg_rst_n; rows 1/2/3 at 18/0/0; 1 in the core reset; errors 0
   reg first read sweep: 8 offsets, core_rst_n released 18904 to 27654 ps from reg_rst_n; rows 1/2/3 at 8/0/0; 8 in the core reset, 1 before the old answer reached the port; errors 0

(lines shortened; the write sweeps gave the same counts.) The take before the old answer reached the port
cannot occur at 1.0 ns, where the answer of an access always rises before the next ``reg_clk`` edge, and the
bench requires it only where the last take of the sweep lets the answer rise after that edge.

Phase scans
-----------

.. code-block:: text

   $ make rev4-phase-scan                                          (65 runs at 1.111 ns)
   rev4-phase-scan: test=errors passed at all 13 start times
   rev4-phase-scan: test=core_reset passed at all 13 start times
   rev4-phase-scan: test=reg_reset passed at all 13 start times
   rev4-phase-scan: test=ingress passed at all 13 start times
   rev4-phase-scan: test=first_error passed at all 13 start times

   $ make rev4-core-reset-sweep
   revision 4  1.25      0.313     pass     19 19
   revision 4  1.25      0.869     pass     20 20
   revision 4  1.111     0.313     pass     21 21
   revision 4  1.111     1.593     pass     18 22
   revision 4  1.0       0.313     pass     19 19
   revision 4  1.0       0.869     pass     18 18
   rev4-core-reset-sweep: revision 4 passed all 6 runs

``test=reg_reset`` with the both-resets sweeps inside also passed at the same 13 ``reg_clk`` start times at
1.25 and at 1.0 ns (26 runs started by hand, not a make target). The core reset sweep's crossings are those
of revision 3 (runs/rev3-tests), as the rules of a core reset alone are unchanged.

Bench faults found on the way
-----------------------------

The first version of the sweeps judged the port's view of the core reset from the rise of ``core_rst_n``,
accepted either of two edges for the next take and never reached a drop at the third edge after the rise.
Its release positions were counted from a start that moved with the take's phase, and at 1.111 ns from
1.381 ns the short sweep skipped the table's third row. Each was corrected before the runs above.

What was not run
----------------

- No reset edge meets a clock edge within 40 ps, so the outcomes within a setup and hold window (the
  interface's neighbouring rows) are not simulated, nor are metastable values.
- The bench runs ``reg_clk`` from the start, so a power-up in which ``core_rst_n`` rises before ``reg_clk``
  runs is not simulated.
- The take before the old answer reaches the port happens inside the core reset, where ``csr_ack`` cannot
  show it; the bench judges its edge only through the data and ``csr_ack`` of the access that follows.
- Sign-off's gate-level runs of ``test=reg_reset``, with the sweeps inside, passed on the synthesized and
  the routed netlist from four start states, without delays (runs/rev4-02). No timed gate-level simulation
  was run.

Sign-off
--------

The record run (runs/rev4-02) ran the 12 bench runs of revision 4's design file, all passing, line and
branch coverage of 463 of 463 and 254 of 254, and 28 of 30 mutants caught. The two survivors are the same
two as on every layout since release 1.2, proved equivalent on revision 4's RTL by ``make
compact-rev4-mutant-proofs``. The draw held no mutant of the bridge's ``acknowledge`` line, whose revision 3
form ``make both-resets`` and ``make model-bridge-revision3`` fail.
