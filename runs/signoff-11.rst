signoff-11: make signoff of seven layouts from a clean clone
============================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit bd689ad on 2026-12-22, with an empty build
folder and an empty ``HOME`` (``env -i`` with ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``
alone), and the locked files in place for the lock check. It built release 1.1 from synthesis to GDS and its
views, wrote the patched copies of revisions 2, 3 and 4, and ran two makes side by side. The first signed off
release 1.1 and ran its own checks, then made the revision 2 layout and signed it off and checked it while
revision 3 was made on it, signed off and checked beside it. The second built the 900 MHz grade and its
revision 3 and signed them off and checked them, then built the compact layout from synthesis to GDS and its
views, signed it off and checked it, and then made revision 4 on the compact layout, signed it off and ran
its own checks. The whole run took 2 hours 23 minutes 7 seconds (8,587 s) and ended with exit 0, with no own
check failed. CI (runs/ci-03) ran beside it for its first 16 minutes, and the release run of runs/release-1.6
for 33 minutes in the middle.

.. code-block:: text

   SIGNOFF PASS alkaid_rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_900_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_compact_rev4: 30 passed; not applicable: antenna, rebuilt, levels, faults

tb/pending holds no row and the repository has no signoff/pending. The lock check passed on every layout,
and the record check compared each layout's figures with ``runs/signoff.csv`` and found them to match.

.. list-table:: Sign-off figures and mutants (report.json of each layout)
   :header-rows: 1

   * - Layout
     - Setup at SS
     - Worst hold (FF)
     - Mutants caught
   * - release 1.1
     - +134.9 ps
     - +10.8 ps
     - 28 of 30
   * - revision 2
     - +134.0 ps
     - +10.8 ps
     - 28 of 30
   * - revision 3 at 800 MHz
     - +136.4 ps
     - +10.8 ps
     - 28 of 30
   * - 900 MHz grade
     - +80.0 ps
     - +10.3 ps
     - 28 of 30
   * - revision 3 at 900 MHz
     - +79.0 ps
     - +10.3 ps
     - 28 of 30
   * - compact layout
     - +160.2 ps
     - +10.6 ps
     - 28 of 30
   * - revision 4 on the compact layout
     - +160.2 ps
     - +10.6 ps
     - 28 of 30

The survivors on every layout are the counter-gate and lane mutants that change no output (runs/mutants-01).
On release 1.1 the lane mutant survived and was counted here, where runs/signoff-10 had it set aside by the
mutant check's rule and drew another (29 of 30). Both counts pass the check's bar of 85%; the cause of the
different draw was not looked into.

Routed DEFs
-----------

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 in this run
     - Before
   * - release 1.1, ``build/final/alkaid_rob.def``
     - 1f245133df88...e14f7519
     - release 1.5 (runs/signoff-10), the same
   * - revision 2, ``build/rev2/final/alkaid_rob.def``
     - b1f2f7a595c6...3cfa2d34
     - release 1.5, the same
   * - 900 MHz grade, ``build/g900/final/alkaid_rob.def``
     - 17666b759b4b...04c48842
     - release 1.5, the same
   * - revision 3 at 800 MHz, ``build/rev3/final/alkaid_rob.def``
     - a21620cccb11...19dd3765
     - release 1.5, the same
   * - revision 3 at 900 MHz, ``build/g900/rev3/final/alkaid_rob.def``
     - 714e1bcf7c56...0bc51f93
     - release 1.5, the same
   * - compact layout, ``build/compact/final/alkaid_rob.def``
     - 225cc490dcec...4d37cb3e
     - release 1.5, the same
   * - revision 4, ``build/compact/rev4/final/alkaid_rob.def``
     - 4b91a90eb768...1dc9302b
     - runs/rev4-02 and the working build of runs/release-1.6, the same

The hashes were compared in full with those of runs/signoff-10 for the six older layouts and with the working
build for revision 4.

Own checks
----------

Every own check of the seven layouts passed, each broken case among them failing as it must. On revision 4:

.. code-block:: text

   apply edits: 145901 cells, none added, removed, moved or resized
   route edits: 18 nets to route, 3 keeping their wiring
   equivalence: EQUIVALENT (exit 0), with scan_en = 0         (routed netlist against revision 4's RTL)
   new paths: worst setup slack at slow 324.5 ps, at fast 782.4 ps; hold at slow 122.6 ps, at fast 55.4 ps: PASS
   new paths case: worst hold slack at slow -69.4 ps, at fast -136.6 ps (fails, as it must)
   counter: exit 0 against the unchanged RTL, as due; counter_case: exit 1, as due
   lane: equivalent, as due; lane_case: not equivalent, as due
   yield report: no violation of the three yield rules
   clock report: insertion delay and skew of core_clk within their limits
   slvt share: 60832 cells, 3089 LVT, 57109 RVT, 634 SLVT: within 28%
   spare report: PASS
   xcheck: PASS: 650 samples of in_ready, out_valid and csr_ack, none unknown (ID = 524f4204 after the register reset alone)
   scan shift: PASS: 8 chains, 15839 flip-flops
   views-check: every view was read back without a fault
   port slack: PASS: every port class has a path in func and shift at SS and FF and no slack is negative
   scan description check: PASS: 8 chains, 15839 cells
   abstract compare: pass, 1608 pins, 2729 rows, die (0 0 195.48 147.69), core (2.16 2.16 193.32 145.53)

(lines of build/compact_rev4_signoff.log, shortened and joined; the equivalence line is the checker's
verdict.) The six older layouts' own checks all passed, with no "failed" line from the target; their lines were not
compared one by one with those of runs/signoff-10.
