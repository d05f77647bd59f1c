Alkaid-ROB releases
===================

Alkaid-ROB has twelve releases. A release is named by its commit, and the repository carries no tags.
Releases 1.1 to 1.5 keep their files, and ``make`` rebuilds their layouts byte for byte (runs/signoff-11).
The figures of each product layout against its targets stand in the README's results table (README.rst,
Results).

=======  =======  =======================================================  =====================================
Release  Commit   Layouts                                                  Sign-off
=======  =======  =======================================================  =====================================
1.10     a434146  revision 5 with the held-sequence rule, own layout       SIGNOFF PASS
1.9      e568cdb  revision 5 with the read hold, own compact layout        SIGNOFF PASS
1.8      9df93f2  revision 5, own layout in the compact outline            SIGNOFF PASS
1.7      517de8f  layouts of 1.6 and 1.4, with timed simulation            SIGNOFF PASS, timed runs open
1.6      bd689ad  revision 4 on the compact layout                         SIGNOFF PASS
1.5      8afc9d5  compact layout, revision 3 at 800 MHz                    SIGNOFF PASS
1.4      04ca64c  revision 3 on release 1.2's layout and on the grade's    SIGNOFF PASS on both
1.3.1    03040ad  900 MHz grade of revision 2, release 1.3's layout        SIGNOFF PASS
1.3      201eda1  900 MHz grade of revision 2                              not signed off (SIGNOFF OPEN)
1.2      db0823a  register map revision 2 on release 1.1's layout          SIGNOFF PASS
1.1      1bff69a  register map revision 1, with spare cells                SIGNOFF PASS
1.0      6160743  register map revision 1                                  SIGNOFF PASS
=======  =======  =======================================================  =====================================

Release 1.10
------------

:Commit: a434146
:Runs: runs/rev5-tests, runs/rev5-03, runs/signoff-15, runs/ci-07

Release 1.10 carries revision 5 with the held-sequence rule, on a layout of its own in the compact outline
that takes the place of release 1.9's. A stray copy of a fragment of a second packet of a sequence that its
group held, dropped as late, opened a packet that nothing completes once its handle had carried another
packet, so every later packet on the handle was dropped and its group waited for good. A fragment that would
open a packet on a held sequence is now late. ``ID`` still reads 0x524F4205, and the other layouts are those
of release 1.8.

Changes
~~~~~~~

- ``eco/rev5.patch``: the group window table holds each group's window bitmap beside its expected sequence,
  3,328 flip-flops in all, written after every step of the ordering unit that inserts or releases a packet,
  and each lane drops a fragment that would open a packet on a sequence that its group holds (doc/plan.rst,
  Revision 5, Group window check).
- ``eco/rev5_tb.patch``: ``test_stray_copy`` adds the interface's case of a copy of a second packet's fragment
  and a sweep of the rule's boundary with held packets of one and four fragments, and the model applies the
  rule. Cases of ``test=errors`` and ``test=first_error`` that sent a second packet of a held sequence after a
  wait now expect late fragments.
- The interface gives the rule and its timing in an idle engine, and the chains of 17,798 flip-flops.
- ``make rev5-mutant-proofs`` proves mutants 15 and 28 on revision 5's RTL among its own checks, and revision
  5's sign-off makes the compact layout's views without its own ``scan_en`` buffer setting.

Results
~~~~~~~

The new cases fail on release 1.9's RTL and pass on release 1.10, where every bench run passes
(runs/rev5-tests). The layout has 50,066 cells after synthesis and 61,800 after routing at 68.7%, setup
+141.8 ps at SS, hold +30.5 ps at SS and +11.0 ps at FF, clock insertion 275.6 ps with 33.1 ps of skew, 1.69%
of drop and 117.2 mW on the workload, and its routed netlist is equivalent to its RTL (runs/rev5-03).
Sign-off gave SIGNOFF PASS (runs/signoff-15), and every own check passed. CI gave 33 passed, 0 failed
(runs/ci-07).

Open items
~~~~~~~~~~

- ``ID`` does not tell releases 1.8, 1.9 and 1.10 apart, although their outcomes differ for a second packet
  of a held sequence.
- The time to record a complete packet, before which a second packet of its sequence still opens, has no bound
  while completions wait for the ordering unit.
- The protocol models hold neither the group window table nor its checks.
- Carried from release 1.9: the rate measured and not proved, mutant 5, no timed simulation of revision 5,
  the window rule's other limits, and the port buffer rule on the five older 800 MHz layouts
  (``signoff/pending``).

Release 1.9
-----------

:Commit: e568cdb
:Runs: runs/rev5-tests, runs/rev5-02, runs/signoff-14, runs/ci-06

Release 1.9 carries revision 5 with one more change, on a layout of its own in the compact outline that
takes the place of release 1.8's. A release read now waits while a slot write queue that it reads is full,
so that a lane never waits for a slot credit, whatever the order of each packet's indexes. Release 1.8 took
21,943 to 23,496 fragments in 12,000 cycles when every port sent the same orders in step. ``ID`` still reads
0x524F4205, and the other layouts are those of release 1.8.

Changes
~~~~~~~

- ``eco/rev5.patch``: the slot bank reports its full write queues, the release unit holds a read that needs
  one, the queues have 4 entries (``SLOT_QUEUE_DEPTH``) and each lane counts 7 slot credits for each slot
  SRAM apart from them (``SLOT_CREDITS``). The plan gives the argument and its limits (doc/plan.rst, Revision
  5, Slot credits and release reads).
- ``eco/rev5_tb.patch`` adds ``test=in_step_order``, eight lists of orders sent in step on every port, also
  run at the end of ``test=ports``. It fails on release 1.8's RTL in all eight runs (runs/rev5-tests).
- The floorplan check holds revision 5 to the compact layout's 65% placed utilization, and the interface
  gives its chains of 16,772 flip-flops.

Results
~~~~~~~

The eight lists in step and 232 random orders all take 24,000 fragments in 12,000 cycles, and every bench
run passes (runs/rev5-tests). The layout has 47,839 cells after synthesis and 59,094 after routing at 66.6%,
setup +84.3 ps at SS, hold +30.5 ps at SS and +11.4 ps at FF, clock insertion 272.0 ps with 32.3 ps of skew,
1.69% of drop and 116.8 mW on the workload, and its routed netlist is equivalent to its RTL (runs/rev5-02).
Sign-off gave SIGNOFF PASS (runs/signoff-14), and every own check passed. CI gave 33 passed, 0 failed
(runs/ci-06).

Open items
~~~~~~~~~~

- The rate for any index order is measured, not proved. The read hold removes the slot credit as a cause of
  a lost cycle, but not the completion credits, and traffic that opens up to 255 packets on one lane and
  completes them all with index 0 can hold every release for about 256 cycles (doc/plan.rst, Revision 5).
- Mutant 5 of revision 5's sign-off, group 68's clock gate without the core reset in its enable, survives
  with neither a proof nor a test (runs/rev5-02).
- The handshake and pipeline models of ``make model`` hold neither the window check nor the read hold, and
  revision 5 has no timed simulation.
- Carried from release 1.8: the window rule's limits, the port buffer rule on the five older 800 MHz layouts
  (``signoff/pending``), and every open item listed there but the rate and the cell count.

Release 1.8
-----------

:Commit: 9df93f2
:Runs: runs/rev5-tests, runs/rev5-01, runs/shift-01, runs/reset-01, runs/signoff-13, runs/ci-05

Release 1.8 carries revision 5 on a new layout in the compact outline, with release 1.5's outline, pins and
pin order. Revision 5 mends two faults of the fragment path that revisions 1 to 4 carry: a stray copy of a
fragment of a packet that has left, taken after its handle had carried a later packet, opened a packet that
nothing completed and stopped its handle and group until a core reset; and a lane could miss a fragment
when each packet's indexes came in a random order. The release also times every layout's shift mode with
``scan_en`` held at the scan flip-flops, and bounds the outputs' fall after a reset on every layout.

Changes
~~~~~~~

- ``eco/rev5.patch`` adds every group's expected sequence in flip-flops (``rob_expected``), written by the
  ordering unit and read by both lanes, and a lane drops as late a fragment that would open a packet outside
  its group's window. Stage A counts a slot credit in its return cycle, and ``SLOT_QUEUE_DEPTH`` is 7.
  ``ID`` reads 0x524F4205 (doc/plan.rst, Revision 5).
- ``eco/rev5_tb.patch`` adds the stray-copy cases to ``test=held`` and 32 random index orders of the workload
  to ``test=ports``. On revision 4 both fail (runs/rev5-tests).
- ``make compact5-TARGET`` builds revision 5 from synthesis under build/compact5, and
  ``signoff/alkaid_rob_compact_rev5.toml`` signs it off with the compact layout's outline, pins and pin order
  frozen. ``make signoff`` builds and signs it off after revision 4, and CI runs its function checks and its
  flow through placement.
- Both shift constraint files hold ``scan_en`` at the SE pins of the scan flip-flops and time it as an input
  to the clock gates' test enables. The case script is gone, and the views and the port-slack sessions take
  the case from the mode file (runs/shift-01).
- ``make reset-fall`` times the fall of ``in<N>_ready``, ``out_valid`` and ``csr_ack`` after each reset through
  the synchronizers' set and clear arcs against 1 ns, on every layout, with its broken cases
  (runs/reset-01).
- Revision 5's settings put a buffer between the ``scan_en`` port and its loads. The released layouts keep
  theirs as they are, and ``signoff/pending`` lists sign-off's port buffer rule for each.
- The interface names the bits that no field names, the next take of the register port, the value that a
  read at an edge returns, the edge of ``STATUS.init_done`` and of a ``PACKETS`` count, the check order of
  ports, a stopped ``reg_clk`` and the rate of smaller packets, and states the stray-fragment rule once,
  beside the error table.

Results
~~~~~~~

The stray-copy cases and 32 random index orders fail on revision 4 and pass on revision 5, and 400 random
orders all take 24,000 fragments in 12,000 cycles (runs/rev5-tests). Revision 5's layout in the compact
outline has setup +178.1 ps at SS, hold +25.8 ps at SS and +10.1 ps at FF, 70,210 cells at 72.5% after
routing, clock insertion 275.6 ps with 33.3 ps of skew, 1.69% of drop and 120.2 mW on the workload, and its
routed netlist is equivalent to its RTL (runs/rev5-01). Sign-off passed every check on it but the record of a
new configuration's figures (SIGNOFF PASS, 29 passed, in runs/signoff-13). With the new shift constraints the grade and its revision 3 give
SIGNOFF PASS, and release 1.1, revisions 2 and 3 at 800 MHz, the compact layout and revision 4 give SIGNOFF
OPEN with the ``scan_en`` port buffer rule alone open. Their routed DEFs equal runs/signoff-12's, and every
own check of the eight layouts passed (runs/signoff-13). CI gave 33 passed, 0 failed (runs/ci-05).

Open items
~~~~~~~~~~

- The rate is measured on random index orders only. With every port of a lane alternating the orders 1, 2,
  3, 0 and 0, 3, 2, 1 in step, 2 of 8 runs took 21,943 and 22,421 fragments in 12,000 cycles at depth 7, and
  every run 23,273 at depth 8 (runs/rev5-tests). Holding the rate for every order needs more than a deeper
  queue.
- The window rule does not catch a stray taken after a core reset or after its group has advanced
  2\ :sup:`18` - 8 sequences past it, a stray of a second packet of a sequence that its group holds taken while
  the first is held, or a packet sent beyond its window whose group advances into reach between its fragments
  (doc/interface.rst, Errors; doc/design_review.rst, Revision 5 review).
- On the 800 MHz layouts of releases 1.1, 1.2 and 1.4 and the compact layouts of releases 1.5 and 1.6 the
  ``scan_en`` port drives a scan flip-flop's SE pin directly, which sign-off's port buffer rule fails now that
  the shift constraints leave the port free. Those layouts are kept as released and listed in
  ``signoff/pending``, so they are not signed off under the new constraints.
- Mutant 5 of revision 5's sign-off, group 68's clock gate in ``rob_expected`` without the core reset in its
  enable, survives with neither a proof nor a test (runs/rev5-01).
- Revision 5 has 58,372 cells after synthesis against the specification's about 50,000, and fills the compact
  core to 70.8% after placement. The floorplan check holds it to 70% within 5%.
- The handshake and pipeline models of ``make model`` do not hold the window check, and revision 5 has no
  timed simulation. Release 1.7's timed-run findings are not mended by it.
- A layout rebuilt from a stage in a build folder that has run before can differ from a clean build: the
  released DEF of release 1.1 came back byte for byte from a clean build (1f245133), and not from a rerun of
  placement in a used folder (d4aa9b48). Releases are therefore judged from clean builds.
- Carried from release 1.7: its timed-run findings and every open item listed there.

Release 1.7
-----------

:Commit: 517de8f
:Runs: runs/gls-01, runs/signoff-12, runs/ci-04

Release 1.7 runs the routed netlists of revision 4 on the compact layout and of revision 3 on the 900 MHz
grade with their delays, and changes no RTL, layout, limit or locked file. The timed runs of runs/gls-01 were
made on the sources of d3cf189, and 517de8f adds the runner's count of the netlist's connections, shown
equal to the delay files' on both layouts in the same record. ``make signoff NUM_CORES=8`` from a clean clone
of 517de8f, with an empty ``HOME``, gave SIGNOFF PASS on all seven layouts, rebuilt the seven routed DEFs byte
for byte as those of runs/signoff-11, passed every own check but the timed runs of revision 4, which gave
10 of 16 again and are listed in ``signoff/pending``, and took 2 hours 31 minutes (runs/signoff-12). CI gave
29 passed, 0 failed in 15 minutes 51 seconds (runs/ci-04). Commits after 517de8f change only documents and
records. Its routed DEFs are those of
releases 1.6 and 1.4. The method, the port budgets and what the simulation cannot show are in doc/plan.rst,
Timed simulation, and the run record is runs/gls-01.

Changes
~~~~~~~

- ``make timed-sim`` writes a delay file for each corner from the routed DEF, the corner's Liberty files and
  the parasitics of sign-off's own extraction, puts the synchronizers' first stages on cell copies without
  their crossing checks (48 lines of each file, 14 checks of the copies), and runs 16 runs a layout at SS and
  FF: the workload, the error runs and the ingress runs at two ``reg_clk`` phases, the reset runs and the scan
  shift. A run fails on an unannotated cell, a connection without its wire, an unapplied line, a run that
  ends early or any violation.
- ``tests/timed_ports.sv`` times every port against the functional constraints, and
  ``tests/timed_scan_tb.sv`` checks every bit of all 8 chains at 100 MHz against the scan description.
- ``make timed-sim-cases`` fails, as it must, at 0.9 ns, on a hold path at FF with the hold buffer
  ``hold10079`` and the inverter before it made instant, and on the shift path with the least hold slack made
  too fast. A hold buffer alone can't fail: the best candidate's path keeps 7.1 ps without derates and
  uncertainty (runs/gls-01).
- ``make signoff`` runs revision 4's timed runs after its sign-off, and ``signoff/pending`` lists them with
  their findings. CI writes the delay file of the placed compact layout and checks its annotation count, and
  a delay file with one instance renamed must fail that count.
- The interface bounds the fall of ``in<N>_ready``, ``out_valid`` and ``csr_ack`` after a reset at 1 ns, and
  lets a reset within 1 ns before a deciding edge give the neighbouring row of the Core reset and Both resets
  tables. The integration guide names the checks to turn off in the chip's own timed simulation and the hand-off
  views to take for it.
- ``tb/pending``, which was empty, is gone: sign-off allows one list of open items, and ``signoff/pending``
  now holds the project's.

Results
~~~~~~~

.. list-table:: Timed runs (runs/gls-01)
   :header-rows: 1

   * - Layout
     - Passed
     - Failing runs
   * - revision 4, compact
     - 10 of 16
     - SS: errors at 0.869 ns, both ingress runs, core_reset, reg_reset; FF: reg_reset
   * - revision 3, grade
     - 3 of 16
     - every functional run but the workload at FF

Why runs/signoff-11 counted 28 of 30 mutants on release 1.1 where runs/signoff-10 counted 29: signoff-11's
report gives "28 of 30 caught (0 others proved equivalent)" with survivors 14 (the counter gate) and 27 (the
lane mutant), and its proof of mutant 27 ended "Reached limit on the number of timeframes (8)" without a
verdict, so the check counted it. runs/signoff-10 records that sign-off set the lane mutant aside by its rule
and drew another, as it does for a mutant proved to change no output. The likely cause is that this bounded
proof concluded in signoff-10 and not in signoff-11. signoff-10's output folder was not kept, so its proof
log was not read, and the cause is not confirmed.

Open items
~~~~~~~~~~

- At SS the core reset's assertion meets setup checks of clock gates and registers that use the synchronized
  reset in their next state (the clock gates of ``u_fifo_14`` and ``u_fifo_15``, ``u_order.init_address``,
  and ``u_fifo_7`` and ``u_fifo_8`` on the grade). Mending it needs a design change, as a next revision.
- Chain 7's lockup latch drives the scan input of ``u_csr_bridge.rdata_q[31]`` (``rdata_q[23]`` on the grade)
  from ``core_clk``, and the cell's scan-input check fires in functional mode, at both corners on the grade.
  Mending it needs a design change.
- Offset 12 of revision 4's reg-first both-resets sweep gives ``csr_ack`` at edge 17 where the bench's table
  gives 10, at SS and FF. On the grade the ingress opening, the error sweeps' same-cycle outcomes and the core
  reset sweep's boundary come one or two ``core_clk`` edges from the bench's. These were not traced path by
  path.
- The output and register ports run with budgets tighter than the constraints, since the bench reads and
  drives at one instant, and the bench's own checks right after a reset falls are replaced by the wrapper's
  check against the interface's 1 ns.
- The simulator meets the scan flip-flops' negative limits only in part (95,667 of 197,056 check offsets looser
  than their limits), so a violation within a few ps of those limits can be missed.
- The layouts of releases 1.1 to 1.5 have no timed simulation.
- Carried from release 1.6: no reset edge within 40 ps of a clock edge in the zero-delay bench, a power-up
  with ``reg_clk`` stopped not simulated, the model's unchecked table rows and edge counts, no mutant of the
  bridge's answer line, no ``XNOR2x1`` spare left in cluster 24, the two mutants proved to change no output,
  no scan description read by a pattern generation tool, the drop and power as estimates on the SRAMs'
  typical-only views, the compact layout's 398 extra hold buffers and its untried margin of 4 rows.

Release 1.6
-----------

:Commit: bd689ad
:Runs: runs/rev4-01, runs/rev4-02, runs/rev4-tests, runs/release-1.6, runs/signoff-11, runs/ci-03

Release 1.6 carries revision 4 on the compact layout, made from release 1.5's routed compact layout (DEF
225cc490...4d37cb3e) by a change of M1 to M3 and vias V1 to V3 alone, with 12.8 um of M4 wire and 16 V3
vias of the touched nets removed (doc/plan.rst, Revision 4). Its outline, pins, pin order, clock tree and every layer from V4 up equal
release 1.5's in sign-off's frozen check. ``ID`` reads 0x524F4204. It signs off. ``signoff run
signoff/alkaid_rob_compact_rev4.toml`` gave SIGNOFF PASS with 29 checks passed, setup +160.2 ps at SS, hold
+26.5 ps at SS and +10.6 ps at FF, 18 nets rerouted against a ceiling of 25, no cell added, removed, moved or
resized, and 28 of 30 mutants caught (runs/rev4-02).

``signoff run signoff/alkaid_rob_compact_rev4.toml --release`` gave SIGNOFF PASS with 30 checks passed at
commit 4922bf0, whose sources equal those of bd689ad (runs/release-1.6). ``make signoff NUM_CORES=8`` from a
clean clone of bd689ad, with an empty ``HOME``, gave SIGNOFF PASS on all seven layouts (29 passed on release
1.1, 30 on each of the others) with every own check passed, and rebuilt the six older routed DEFs byte for
byte as those of release 1.5 and revision 4's as that of the working build, in 2 hours 23 minutes
(runs/signoff-11). CI gave 27 passed, 0 failed in 14 minutes 36 seconds (runs/ci-03). Commits
after bd689ad change only documents and records.

Changes
~~~~~~~

- The register bridge's ``core_clk`` side answers only while the request is up, so that an access that a
  register-port reset inside a core reset drops can no longer end the next access with its data
  (``eco/rev4.patch`` over revision 3's sources; doc/design_review.rst, second review, case 5). Both resets
  still drop the request in ``reg_clk``, so no request left by power-up is performed.
- The interface gives the rule for every order of the two resets around an access in flight, in ``reg_clk``
  edges: whether the dropped access is performed, when the port takes the next access and when its
  ``csr_ack`` rises (doc/interface.rst, Both resets). The rules of a core reset alone and of a
  register-port reset alone are revision 3's, unchanged. ``reg_rst_n`` has no minimum low time, and
  ``core_rst_n`` keeps its four ``reg_clk`` cycles. The plan derives the fix for synchronizers of one or two
  edges and resets at any edge (doc/plan.rst, Revision 4).
- The fix keeps every control output known after reset in the four-state reset check, because nothing in
  ``reg_clk`` changes: the request is still dropped at the first ``reg_clk`` edge with both resets, and only
  the ``core_clk`` side's answer is gated by the request (doc/plan.rst, Revision 4).
- ``make model`` checks the crossing's every access whole on revision 4, with no run left out: 261,090
  states with synchronizers of one or two edges, 278,943 with every synchronizer at two edges as built.
  ``make model-bridge-revision3`` fails revision 3's bridge and prints the trace (runs/rev4-tests).
- Revision 4's bench (``eco/rev4_tb.patch`` over the locked bench and revision 3's patch) adds
  ``test=both_resets``, four sweeps over a read and then a write in flight, and runs them inside
  ``test=reg_reset`` under sign-off. ``make both-resets`` fails revision 3 at 1.25 ns and passes revision 4 at
  1.25, 1.111 and 1.0 ns from two ``reg_clk`` phases each. ``make rev4-phase-scan`` and ``make
  rev4-core-reset-sweep`` pass on revision 4 (runs/rev4-tests).
- The layout change: 6 spare gates (cluster 24: 1 ``NAND2x1``, 2 ``XNOR2x1``; cluster 25: 1 ``INVx2``, 1
  ``NOR2x1``, 1 ``XNOR2x1``), no spare flip-flop, no hold buffer, 18 nets rerouted on M1 to M3, with 12.8 um
  of M4 removed (runs/rev4-01).
- The integration guide gives which layouts carry which revision and ``ID``, and asks for ``reg_clk`` to run
  while both resets are low at power-up (doc/integration.rst).
- runs/signoff-07 to signoff-09 give revision 2's DEF hash with its correct ending, 3cfa2d34, each with a
  line that says so.
- Releases 1.1 to 1.5 keep their files and rebuild byte for byte (runs/signoff-11).

Targets
~~~~~~~

``eco/rev4.mk`` holds revision 4's targets. ``make rev4-source`` writes the patched copy, and ``make
compact-rev4-TARGET`` runs ``rev4-synth``, ``rev4-patch``, ``rev4-edits``, ``rev4-edits-check``,
``rev4-layout``, ``rev4-database``, ``rev4-checks``, ``rev4-equivalence``, ``rev4-new-paths`` (with
``rev4-new-paths-case``), ``rev4-mutant-proofs``, ``rev4-picture`` and ``rev4-signoff`` in
build/compact/rev4. ``make both-resets``, ``make rev4-phase-scan`` and ``make rev4-core-reset-sweep`` run
the simulator on revision 4's bench, and ``make rev4-function-checks`` runs sign-off's lock, design and bench
checks of revision 4 in CI.

Open items
~~~~~~~~~~

The items below stand for release 1.6. The first concern revision 4, and the rest are carried from release
1.5, whose open items stand unchanged for the layouts that they name.

- No reset edge meets a clock edge within 40 ps in the bench, so the outcomes within a setup and hold window,
  which the interface gives as either neighbouring row, are not simulated, nor are metastable values.
- The bench runs ``reg_clk`` from the start, so a power-up in which ``core_rst_n`` rises before ``reg_clk``
  runs, where a power-up request is performed, is not simulated; the integration guide asks for ``reg_clk``
  to run first (doc/design_review.rst, Revision 4 review, R9).
- ``make model`` checks no row of the interface's Both resets table and no ``csr_ack`` edge count, and its
  liveness property is met where a further reset clears a hang (R6, R8). The bench judges the rows and the
  edges at three clock ratios.
- The mutant draw holds no mutant of the bridge's answer line, so the mutant check says nothing about the
  fix, which the model and ``make both-resets`` show instead.
- Cluster 24 has no ``XNOR2x1`` spare left, and clusters 18, 24 and 25 hold 108 spares (runs/rev4-01).
- The layouts of releases 1.0 to 1.5 carry revisions 1 to 3 and keep the fault. On them keep ``reg_rst_n``
  high inside a core reset while an access is in flight, or hold it low for at least one ``reg_clk`` cycle
  (doc/interface.rst, Both resets).
- Carried from release 1.5: the compact outline's departure from the specification's starting utilization
  by design, the untried margin of 4 rows, the 398 more hold buffers than release 1.4's, the two mutants
  proved to change no output, no timed gate-level simulation, no scan description read by a pattern
  generation tool, and the drop and power as estimates on the SRAMs' typical-only views.

Release 1.5
-----------

:Commit: 8afc9d5
:Runs: runs/ci-01, runs/compact-01, runs/compact-02, runs/compact-03, runs/signoff-10, runs/release-1.5,
       runs/ci-02

Release 1.5 adds the compact layout: revision 3 at 800 MHz, unchanged in function, laid out anew in a
191.16 x 143.37 um core (27,406.6 um²) and a die of 195.48 x 147.69 um (28,870.4 um², within the 29,000 um²
of its limits), with release 1.1's ports on the same edges and in the same order at new positions
(doc/plan.rst, Compact outline). It signs off. ``signoff run signoff/alkaid_rob_compact.toml`` gave SIGNOFF
PASS with 29 checks passed, setup +160.2 ps at SS and hold +10.6 ps at FF, a drop of 1.69% (estimate) and
every own check passed (runs/compact-03).

``make signoff NUM_CORES=8`` from a clean clone of 8afc9d5, with an empty ``HOME``, built the six layouts in
1 hour 30 minutes and gave SIGNOFF PASS on each (29 passed on release 1.1, 30 on each of the others). Every
own check passed, the compact layout's DEF came out byte for byte that of the working build, and the five
older routed DEFs byte for byte those of release 1.4 (runs/signoff-10). ``signoff run ... --release`` gave
SIGNOFF PASS (30 passed) on the compact layout at commit 173c409, whose sources equal those of 8afc9d5
(runs/release-1.5). Commits after 8afc9d5 change only documents and records.

Changes
~~~~~~~

- The compact layout: revision 3 at 800 MHz in a die of 195.48 x 147.69 um (28,870.4 um², 17.2% less than
  34,875 um²), with release 1.1's ports on the same edges and in the same order, signed off with setup
  +160.2 ps at SS, hold +10.6 ps at FF and a drop of 1.69% (runs/compact-01 to compact-03). Its plan is
  derived from measured figures and was reviewed (doc/plan.rst, Compact outline; doc/design_review.rst).
- Every flip-flop of the compact layout but the synchronizers' is on one of the eight chains, and its three
  spare clusters nearest the register block hold twice the gates that revision 3 used up there.
- The flow reads the pin spans on the shorter edges from its settings, the floorplan check an outline's own
  utilization target, and ``make compact-check-abstract-order`` holds an abstract to release 1.1's pin edges
  and order. The GDS read-back's broken case no longer assumes release 1.1's die.
- Revision 3's bench patch is a plain prerequisite of its source copy, so a missing patch stops ``make``.
- The CI script stops at once when the disk that holds the checkout has less than 4 GB free (runs/ci-01).
- Releases 1.1 to 1.4 keep their files and rebuild byte for byte (runs/signoff-10).

Targets
~~~~~~~

The compact layout is built by the flow's targets with ``compact-`` in front: ``make compact-final``,
``make compact-views``, ``make compact-spares``, ``make compact-signoff`` and the rest run the target with
``GRADE=compact``, on the revision 3 sources that ``make rev3-source`` writes, with the 800 MHz constraints,
``flow/config_compact.mk`` and ``signoff/alkaid_rob_compact.toml``, in build/compact. ``make
compact-check-abstract-order`` compares its abstract's pins, edges, layers and order with release 1.1's, and
``make compact-check-abstract-order-case`` shows it failing on two swapped pins. ``make
compact-final-equivalence`` proves its routed netlist against revision 3's RTL, and ``make
compact-routed-picture`` draws the README's picture. ``make signoff`` builds and signs it off after the
grade.

Open items
~~~~~~~~~~

The items below stand for release 1.5. The first three concern the compact layout alone, and each of the
others concerns the layouts that it names, or every layout.

- The specification starts the block at 50% utilization, which needs a core of 35,034 um² at today's cells
  and macros. The compact layout's locked die limit of 29,000 um² allows a 4:3 core of 27,407 um² with
  release 1.1's margin, which they fill to 64% after placement. The compact outline is held to its own target
  of 65% +-5% instead (doc/plan.rst, Compact outline; doc/design_review.rst, C2). No locked limit misstates
  the requirements, but this one departs from the specification's starting utilization by design.
- The compact layout keeps release 1.1's die margin of 8 rows. A margin of 4 rows would give 2.3% more core
  in the same die limit, and is untried.
- The compact layout takes 398 more hold buffers than release 1.4's at 800 MHz, most of them on paths
  between registers that the denser placement brings closer. The cause is inferred from the classes of
  ``make hold-report`` and was not analysed path by path.
- A register-port reset inside a core reset drops an access in flight, which the ``core_clk`` side can still
  perform if the core reset is released within about two ``reg_clk`` cycles (mended in revision 4, release
  1.6; the layouts of releases 1.0 to 1.5 keep it). Its answer can then end the
  next access with the dropped access's data. The handshake model found it in every revision, revision 3
  included, and no simulation shows it. Keeping the request instead left it unknown after power-up in the
  four-state reset check, so the interface tells you to keep ``reg_rst_n`` high across the release of
  ``core_rst_n`` with an access in flight, and ``make model`` skips those runs in its access check
  (doc/design_review.rst, second review, case 5).
- The interface now asks for ``core_rst_n`` low for at least four ``reg_clk`` cycles. With a shorter pulse
  the model still passes where the two synchronizers resolve alike, but fails where they may resolve in
  opposite directions with a register-port reset in the same run, and ``csr_ack`` can rise one edge
  earlier than the table gives.
- Sign-off's bench allows 12 runs, so revision 3's core reset sweeps run inside ``test=core_reset`` and not
  as a run of their own. ``make core-reset-sweep`` runs them alone. The sweeps run at three clock ratios and
  a few phases, in simulation without metastability. The model covers the resolution of the synchronizers
  but not writes, data skew or the edge counts.
- The register-port reset rule is judged edge by edge at four ``core_clk`` cycles a ``reg_clk`` cycle, and
  only as a bound with a faster ``core_clk``, where its edges move with the phase. ``make errors-ratios``,
  ``make phase-scan``, ``make rev3-phase-scan`` and ``make core-reset-sweep`` run in the four-state
  simulator alone and are not in CI. Sign-off runs the sweeps in Verilator inside ``test=core_reset``.
- Sign-off still counts two mutants as survivors on revision 2, the grade and both revision 3 layouts (48
  of 50 caught in runs/signoff-09, 28 of 30 in runs/signoff-10), the same two on the compact layout (28 of
  30 in runs/compact-03), and one on release 1.1, where it set the lane mutant aside by its rule (49 caught
  of 51 drawn in runs/signoff-09, 29 of 30 in runs/signoff-10). Both change no output. The counter-gate
  mutant is proved equivalent by the equivalence checker, and the lane mutant by Yosys and ABC, because the
  equivalence checker gave no answer for it (runs/mutants-01). ``make eco-mutant-proofs`` and ``make
  rev3-mutant-proofs`` repeat both proofs on the patched RTL of revisions 2 and 3.
- The rule report accepts a clock trunk's shape below M6 within 0.5 um of a pin of its own cells, the reach
  of a via stack past an M6 strap pair. The yield report also counts the trunk nets with a shape below M6
  more than one M6 pitch (0.064 um) from their pins: 129 on releases 1.1 and 1.2, 99 on the grade, the
  same on each revision 3 layout, and 116 on the compact layout. The count of 69 on release 1.0 came from a
  method that the repository did not keep.
- The static drop rests on the SRAMs' Liberty power plus the specification's per-macro figures, so it is on
  the safe side of the specification's method. Both are estimates on typical-only views.
- The timing models carry the block's derates on every arc, so the chip sets its own derate on the block to
  1.0 (doc/integration.rst). For releases 1.1 and 1.2, with a ``BUFx4`` driving ``scan_in``, the model's
  hold reads up to 14.3 ps optimistic against flat timing, and the guide asks for 15 ps of hold margin
  there. The grade buffers each ``scan_in`` pin, and its model's hold there reads 0.16 to 0.37 ps
  pessimistic. Copies may be placed in N or FS only.
- No timed gate-level simulation was run. No pattern generation tool has read a scan description.

Release 1.4
-----------

:Commit: 04ca64c
:Runs: runs/rev3-tests, runs/rev3-01, runs/signoff-09, runs/release-1.4

Release 1.4 carries revision 3 of the register port on both product layouts: release 1.2's at 800 MHz and
the 900 MHz grade's, each changed on M1 to M5 and their vias alone, with no cell added, removed, moved or
resized (doc/plan.rst, Revision 3). Revision 3 mends the fault that every earlier release has: a core reset
asserted while the answer of a register access was already in the ``reg_clk`` synchronizer ended the
access with its result from before the reset. The access now ends only outside the core reset, and is
performed again after the release, as the interface's Core reset section gives, with its boundary and
``csr_ack`` edges in a table there. ``ID`` reads 0x524F4203.

Revision 3 took 12 gates from three spare clusters on release 1.2's layout and 15 from two on the grade's,
routed 32 and 34 nets anew on M2 and M3, and changed M1 to M5 and V1 to V4 (M4, M5, V3 and V4 only by
removal of old wire). V5 to M9 are those of the base layouts (runs/rev3-01).

``make signoff NUM_CORES=8`` from a clean clone of commit 04ca64c, with an empty ``HOME``, built the five
layouts in 1 hour 27 minutes and gave SIGNOFF PASS on release 1.1 (29 passed), revision 2 (30 passed), the
grade (30 passed), revision 3 at 800 MHz (30 passed) and revision 3 at 900 MHz (30 passed). Every own check
passed on each, and the three older routed DEFs came out byte for byte those of release 1.3.1
(runs/signoff-09). ``signoff run ... --release`` gave SIGNOFF PASS (30 passed) on both revision 3
configurations at commit 07215a7, whose sources equal those of 04ca64c (runs/release-1.4). The figures of
revision 3 in the results table come from the record runs of runs/rev3-01, which signoff-09 repeated on the
same layouts.

Changes
~~~~~~~

- Revision 3 of the register port, on release 1.2's layout and on the 900 MHz grade's, each by a change of
  M1 to M5 and V1 to V4 alone from the spare gates (12 and 15), with 32 and 34 nets routed anew and V5 to M9
  as released (runs/rev3-01).
- A register access whose answer is in the ``reg_clk`` synchronizer when a core reset comes is performed
  again after the release instead of ending with its result from before the reset. The interface gives the
  outcome and the ``csr_ack`` edge of every case in a table, and asks for ``core_rst_n`` low for four
  ``reg_clk`` cycles. ``ID`` reads 0x524F4203.
- Revision 3's bench moves the core reset over a read and a write one ``core_clk`` cycle at a time, inside
  ``test=core_reset``. Revision 2 fails it and revision 3 passes it at three clock ratios and two phases
  each (``make core-reset-sweep``), and the phase scan passes on revision 3 at all thirteen phases. A Murphi
  model of the crossing fails revision 2 and passes revision 3 with either synchronizer one edge late
  (runs/rev3-tests).
- The patch search reads no input port, and the new-path report takes the worst over both clocks.

Targets
~~~~~~~

Revision 3 has targets of its own, in ``eco/rev3.mk``, for both layouts. ``make rev3-TARGET`` works on
release 1.2's layout in build/rev3, and ``make grade-rev3-TARGET`` on the grade's in build/g900/rev3.
``eco/rev3.patch`` and ``eco/rev3_tb.patch`` apply to a copy of revision 2's sources under build/rev3/src.

- ``make rev3-source``, ``make rev3-synth``, ``make rev3-patch``, ``make rev3-edits``, ``make
  rev3-edits-check``: the patched copy, its synthesis with the layout's settings, the patch, the spares
  taken (``spares_used.rpt``) and the comparison of the edited netlist with the new one.
- ``make rev3-layout``, ``make rev3-database``: the edits on the base layout's routed DEF, the touched nets
  routed with every other wire held, the wire comparison, rule check, GDS and extraction, about two minutes.
- ``make rev3-checks``, ``make rev3-equivalence``, ``make rev3-new-paths`` (with ``rev3-new-paths-case``),
  ``make rev3-mutant-proofs``: the project's own checks, the proof against revision 3's RTL, the timing of
  the changed registers and the mutant proofs. ``make rev3-picture`` draws the layout with the change.
- ``make rev3-signoff``: sign-off (``signoff/alkaid_rob_rev3.toml`` or ``signoff/alkaid_rob_900_rev3.toml``)
  and the checks above. ``make signoff`` runs it for both layouts, beside revision 2 and beside the grade.
- ``make core-reset-sweep``: revision 3's core reset sweeps on revision 2's RTL, which must fail, and on
  revision 3's at 1.25, 1.111 and 1.0 ns with two ``reg_clk`` phases each. ``make rev3-phase-scan``: the
  phase scan on revision 3. ``make rev3-function-checks`` (in CI): sign-off's lock, design and bench checks
  of revision 3's copy. Each runs in seconds but the last (runs/rev3-tests).

Open items
~~~~~~~~~~

The open items of release 1.5 that concern revision 3, the mutants, the rule report, the drop, the timing
models and simulation apply to release 1.4 as well. These belong to its layouts alone:

- On release 1.2's layout revision 3 left clusters 24 and 25, next to the register block, with no
  ``NAND2x1``, ``NOR2x1``, ``OAI21x1`` or exclusive OR gate, and cluster 25 without inverters or
  flip-flops, and ``spare_24_ao21x1_1`` cannot be reached beside revision 2's wiring. A further change
  there reaches to cluster 18 and beyond (doc/plan.rst, Revision 3).
- Revision 3's change removes old M4 and M5 wire (19.4 and 12.7 um on release 1.2's layout, 52.7 and 21.7
  um on the grade's) and V3 and V4 vias, because the router routes a touched net anew and the core reset's
  net in ``reg_clk`` carries M5 wire. Keeping those upper shapes is not built, so M5 and V4 are not held by
  the revision 3 sign-off configurations. M6 to M9 are held.

Release 1.3.1
-------------

:Commit: 03040ad
:Runs: runs/bench-01, runs/signoff-08, runs/release-1.3.1

The 900 MHz speed grade is signed off, on the layout of release 1.3 byte for byte (runs/signoff-08,
runs/release-1.3.1). ``make signoff`` built and signed off release 1.1, the revision 2 layout and the grade
in 1 hour 55 minutes on 8 cores (runs/signoff-08). Releases 1.1 (commit 1bff69a, revision 1), 1.2 (commit
db0823a, revision 2) and 1.3.1 (commit 03040ad, the 900 MHz grade of revision 2) are signed off, keep their
files and their fault, and ``make`` still builds all three byte for byte.

Changes
~~~~~~~

- Run ``test=errors`` counts each concurrency sweep's offset from the ``core_clk`` edge that first samples
  the register write, so that the counter write, ``STATUS`` clear and ``FIRST_ERROR`` clear compare at any
  clock ratio and phase. They cross at 37, 36 and 36 at 1.25, 1.111 and 1.0 ns and at three ``reg_clk``
  phases, and a counter write that keeps its increment fails at all three ratios (``make errors-ratios``,
  runs/bench-01). At 1.25 ns every bench run prints what it printed before.
- Revision 2's ingress opening writes are placed from the clocks' edge times, and their exact checks hold
  from four ``core_clk`` cycles a ``reg_clk`` cycle up. The register-port reset rule is judged as a bound
  with a faster ``core_clk``, which kills at 1.111 ns the mutant that the grade's first sign-off left.
- ``make phase-scan`` runs five runs at thirteen ``reg_clk`` phases at 1.111 ns. It found the core reset
  fault listed below.
- The plan's clock split gives 135 ps from a clock gate's input to its flip-flops, derived from the
  shallowest gate that the tree builder uses. The grade's 124.2 ps meets it (doc/plan.rst, Clocks and
  scan).

Open items
~~~~~~~~~~

- Releases 1.1, 1.2 and 1.3.1 keep the core reset fault that revision 3 mends: a read in flight across a
  core reset can return its value from before the reset, and a write can take effect only before it
  (doc/interface.rst, Core reset; runs/bench-01). ``make phase-scan`` still fails on it for revision 2, at 5
  of 13 ``reg_clk`` phases at 1.111 ns, and ``make core-reset-sweep`` fails revision 2 at 1.25 and 1.111 ns,
  as it must. Sign-off's bench of those releases runs one phase, where it passes.

Release 1.3
-----------

:Commit: 201eda1
:Runs: runs/grade-01, runs/grade-02, runs/grade-03, runs/signoff-07, runs/release-1.3

Release 1.3 is not signed off. Sign-off reads SIGNOFF OPEN on the locked bench's ``test=errors`` run
(tb/pending) in the clean-clone run of runs/signoff-07, and the release bars read SIGNOFF FAIL with 26
passed (runs/release-1.3). The grade was released from this routed layout, and release 1.3.1 signs off the
same layout byte for byte.

The grade holds 912 spare cells, and its three clusters nearest the register block hold two of each
exclusive OR gate and four flip-flops. Its workload run takes 133.4 mW (estimate), of which 114.7 mW is the
SRAMs', with the full-load figures scaled by 900/800 (runs/grade-03).

Changes
~~~~~~~

- The 900 MHz speed grade of register map revision 2, a layout of its own in the outline and with the pins
  of release 1.1 (doc/plan.rst, 900 MHz speed grade; runs/grade-01 to grade-03). Setup +80.0 ps at SS and
  hold +10.3 ps at FF at a period of 1111 ps, with the release's flow settings and 1.0% SLVT cells. It is
  not signed off: sign-off reads SIGNOFF OPEN on the locked bench's ``test=errors`` run (tb/pending).
- A buffer at each ``scan_in`` pin of the grade, so that its timing models read hold there 0.16 to 0.37 ps
  pessimistic against flat timing with a driven input, where release 1.1's read up to 14.3 ps optimistic.
- The grade's three spare clusters nearest the register block hold two of each exclusive OR gate and four
  flip-flops, enough for a second change of revision 2's size next to the block.
- Revision 2's nine new flip-flops are scan flip-flops on the grade's chains.
- The grade's abstract and outline are compared with release 1.1's by sign-off's frozen check and by
  ``make grade-check-abstract``, which find them equal, with 1,608 pins and 2,771 rows (runs/grade-03). The
  ingress opening edges are given and simulated at both clock ratios (``make ready-timing``). Releases 1.1
  and 1.2 rebuild byte for byte (runs/signoff-07).

Targets
~~~~~~~

The 900 MHz speed grade is built by the flow's targets with ``grade-`` in front: ``make grade-final``,
``make grade-views``, ``make grade-paths``, ``make grade-spares``, ``make grade-signoff`` and the rest run
the target with ``GRADE=900``, on the revision 2 sources that ``make eco-source`` writes, with
``constraints/alkaid_rob_900_func.sdc``, ``constraints/alkaid_rob_900_shift.sdc``, ``flow/config_900.mk``
and ``signoff/alkaid_rob_900.toml``, in build/g900. ``make grade-check-abstract`` compares the grade's
abstract and outline with release 1.1's, and ``make grade-check-abstract-case`` shows it failing on a moved
pin. ``make grade-routed-picture`` draws its picture, ``runs/grade900_layout.png``.

Release 1.2
-----------

:Commit: db0823a
:Runs: runs/eco-layout-01, runs/rev2-01, runs/signoff-rev2-01, runs/signoff-06, runs/release-1.2

Release 1.2 carries register map revision 2 on the layout of release 1.1 and is signed off. ``make
signoff`` from a clean clone of db0823a gave SIGNOFF PASS on release 1.1 with 29 passed and on the revision
2 layout with 30 passed (runs/signoff-06), and the release bars gave SIGNOFF PASS with 30 passed
(runs/release-1.2).

Release 1.2 holds the 900 spare cells of release 1.1, of which revision 2 took 33 gates and 9 flip-flops
from six clusters, routed 77 nets anew on M2 and M3, and changed M1 to M4 and the vias V1 to V3 (M4 and V3
only by removal of old wire). V4 to M9 are those of release 1.1 (runs/rev2-01).

Changes
~~~~~~~

- Register map revision 2: ``ID`` reads 0x524F4202, ``CONTROL.ingress_enable`` resets to 0 so that the
  ports stay shut after a core reset until software opens them, and ``FIRST_ERROR`` bits 11:9 hold the
  fragment index of the captured error (doc/interface.rst, Register map revision 2).
- Made on release 1.1 by a change of M1 to M4 and V1 to V3 alone: 33 spare gates and 9 spare flip-flops,
  77 nets routed anew, no cell added, removed, moved or resized, and V4 to M9 as released (runs/rev2-01).
- The patch is found by simulating the release layout against the resynthesized netlist, mapped onto the
  spare gates, and placed on the nearest free spares by script. The revision 2 netlist is proved equal to
  the patched RTL, and ``make signoff`` signs off both layouts (runs/signoff-rev2-01, runs/signoff-06).
- The outline, pins, LEF abstract, scan chains and scan description are those of release 1.1. The nine new
  flip-flops are on no chain.

Targets
~~~~~~~

Register map revision 2 has targets of its own. The patches in ``eco/`` apply to a copy of the sources
under ``build/rev2/src``, and the change is made on the routed database of release 1.1:

- ``make eco-source``, ``make eco-synth``: the patched copy and its synthesis with the release's settings.
- ``make eco-patch``, ``make eco-edits``: the patch between the release layout and the new netlist, and the
  edit list that takes its gates and flip-flops from the spares (``build/rev2/spares_used.rpt``).
- ``make eco-layout``: the edits on the release's routed DEF, the touched nets routed with every other wire
  held, the wire comparison, the rule check, the GDS and the extraction, about two minutes.
- ``make eco-sim``: every bench run of revision 2 in both simulators. ``make eco-function-checks`` (in CI):
  sign-off's lock, design and bench checks of the patched copy.
- ``make rev2-checks``, ``make rev2-equivalence``, ``make rev2-new-paths``, ``make eco-mutant-proofs``,
  ``make eco-edits-check``: the project's own checks on the revision 2 layout, its proof against the patched
  RTL, the timing of its changed registers and the mutant proofs. Each has a broken case
  (``eco-edits-case``, ``eco-layout-case``, ``rev2-new-paths-case``, ``eco-sim-cases``).
- ``make rev2-picture``: the layout picture of revision 2.
- ``make signoff`` signs off release 1.1 and then the revision 2 layout (``signoff/alkaid_rob_eco.toml``),
  and runs these checks.

Open items
~~~~~~~~~~

- Release 1.2 keeps the core reset fault (Release 1.3.1, Open items).
- In release 1.2 the nine flip-flops that revision 2 adds are on no scan chain, and their test coverage was
  not measured (doc/integration.rst, Scan in release 1.2). The grade has them on its chains.
- The change of revision 2 removes 16.2 um of old M4 wire and 16 V3 vias, because the router routes a
  touched net anew. Keeping those upper shapes is not built. In release 1.2, clusters 24 and 25 next to the
  register block have no exclusive OR gate and one flip-flop left.
- The patched bench takes about 16 minutes to build in Verilator in ``make eco-sim``, against 3 minutes for
  release 1.1's. Sign-off builds it in under a minute.

Release 1.1
-----------

:Commit: 1bff69a
:Runs: runs/scan-01, runs/views-03, runs/views-gds-01, runs/signoff-04, runs/views-04, runs/signoff-05,
       runs/release-1.1

Release 1.1 is signed off. ``make signoff NUM_CORES=8`` from a clean clone of 1bff69a gave SIGNOFF PASS
with 29 passed in 59 minutes on 8 cores (runs/signoff-05), and the release bars gave SIGNOFF PASS with 29
passed (runs/release-1.1). It keeps the core reset fault (Release 1.3.1, Open items).

The workload run of release 1.1 takes 118.9 mW (estimate), of which 102.2 mW is the SRAMs'
(runs/signoff-05). The kit's SRAM views give 63.2 mW at the workload's activity, and sign-off adds the
specification's full-load figures, 39 mW, on top (runs/signoff-02).

Changes
~~~~~~~

- 900 spare cells in 30 clusters for metal-only fixes, placed before detailed placement, kept from
  optimization and listed by ``make spares`` (doc/plan.rst, Spare cells; runs/signoff-04).
- Every arc of the timing models carries the block's derates, and the chip sets its derate on the block to
  1.0. Shift-mode models at SS and FF. ``make model-compare`` compares every port class of each model with
  the routed netlist (runs/views-03).
- The shift timing reaches every chain's first and last links: ``scan_en`` is held at the scan flip-flops
  rather than at its port in our own timing and in the shift constraints view. ``make port-slack`` times
  every port class and each scan port in both modes at SS and FF, and the views carry a STIL description of
  the chains, checked in simulation (runs/scan-01).
- The GDS view is read back against the abstract and the routed DEF (runs/views-gds-01).
- The plan gives the tree 120 ps from a clock gate's input to its flip-flops.
- Releases are named by their commit.

Release 1.0
-----------

:Commit: 6160743
:Runs: runs/synth-01, runs/floorplan-01, runs/place-01, runs/place-02, runs/route-01, runs/route-02,
       runs/route-04, runs/route-05, runs/route-06, runs/route-07, runs/route-08, runs/signoff-01,
       runs/mutants-01, runs/hold-01, runs/hold-02, runs/signoff-02, runs/views-01, runs/views-02,
       runs/signoff-03, runs/release-1.0

Release 1.0 is signed off. ``make signoff NUM_CORES=8`` from a clean clone of 6160743 gave SIGNOFF PASS
with 29 passed (runs/signoff-03), and the release bars gave SIGNOFF PASS with 29 passed
(runs/release-1.0).

Changes
~~~~~~~

- Hold is repaired at its causes: the chains are stitched again along the leaf nets after the tree, input
  ports get their delay cells once on the port net, the margin before routing is 10 ps, and a scripted
  ECO repairs the rest on the extracted routed layout (runs/hold-02).
- ``core_clk`` and ``reg_clk`` enter on M7 at the north edge, and the rule report accepts no clock port
  below M6.
- The clock report splits the insertion at the clock gates.
- The register-port reset rule is given edge by edge in the interface specification, and the bench checks
  it.
- The hand-off views and their read-back, and the integration guide.
