signoff-08: make signoff of three layouts from a clean clone of the release 1.3.1 commit
========================================================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit 03040ad, with an empty build folder and an empty
``HOME`` (``env -i`` with ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` alone). It built release
1.1 from synthesis to GDS and its hand-off views, patched the copy of the sources for register map
revision 2, and ran two makes side by side: one signed off release 1.1 and ran its own checks, then made and
signed off the revision 2 layout and ran its checks; the other built the 900 MHz grade from synthesis to GDS
and its views, signed it off and ran its own checks. The whole run took 1 hour 54 minutes 53 seconds and
exited 0, with no own check failed. The release run of runs/release-1.3.1 ran beside it in the working build
for its first 50 minutes, and the CI run below for 16 minutes.

.. code-block:: text

   SIGNOFF PASS alkaid_rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

tb/pending and signoff/pending hold no row. On each layout the bench, coverage, mutant and gate-level checks
passed with the bench of runs/bench-01; the mutant runs caught 28 of 30 (93.3%) on all three, the survivors
being the counter-gate and lane mutants that ``make mutant-proofs`` and ``make eco-mutant-proofs`` prove
equivalent. Setup and hold at sign-off: release 1.1 +134.9 ps and +10.8 ps, revision 2 +134.0 ps and
+10.8 ps, the grade +80.0 ps and +10.3 ps (hold at FF), as in runs/signoff-07. The record check compared
every layout's figures with ``runs/signoff.csv``, and every figure matched.

Rebuilt layouts
---------------

.. list-table:: SHA-256 of the routed DEFs
   :header-rows: 1

   * - Layout
     - This run
     - Release 1.3 (runs/signoff-07, commit 201eda1)
   * - release 1.1, ``build/final/alkaid_rob.def``
     - 1f245133df88...e14f7519
     - the same
   * - revision 2, ``build/rev2/final/alkaid_rob.def``
     - b1f2f7a595c6...3cfa2d34
     - the same
   * - 900 MHz grade, ``build/g900/final/alkaid_rob.def``
     - 17666b759b4b...04c48842
     - the same

Revision 2's hash was corrected on 2026-12-22 from an ending of 0cfa2d34 to 3cfa2d34, the file's own,
because the record had mistyped it. Its first twelve digits are unchanged.

Own checks
----------

Every own check passed on all three layouts, as in runs/signoff-07. On revision 2 the new-path timing read
setup +322.3 ps at SS and hold +25.2 ps at FF, and its case failed on hold at FF, as it must. On the grade:

.. code-block:: text

   check_floorplan: all groups passed
   yield report: no violation of the three yield rules
   clock report: insertion delay and skew of core_clk within their limits
   slvt share: 60601 cells, 3190 LVT, 56801 RVT, 610 SLVT; within 28%
   spare report: PASS
   xcheck: PASS: 650 samples of in_ready, out_valid and csr_ack, none unknown, on build/g900/.../6_final.v
   scan shift: PASS: 8 chains, 15839 flip-flops, on build/g900/.../6_final.v
   port slack: PASS: every port class has a path in func and shift at SS and FF and no slack is negative
   port-slack-case: the check failed both broken inputs on the scan ports without a path, as it must
   scan description check: PASS: 8 chains, 15839 cells, on build/g900/views/alkaid_rob.v
   check-scan-stil-case: the check failed the two swapped cells of chain 4, as it must
   PASS: no arc of the models is more than 5.0 ps optimistic, and every port class is timed
   views-check: every view was read back without a fault
   check-lef-pins-case: the check failed on the moved pin and the pin on the wrong layer, as it must
   check-gds-case: the read-back failed on the relabelled pin and the moved pin, as it must
   model-compare-case: the comparison failed on the shortened out_valid arc alone, as it must
   abstract compare: pass, 1608 pins, 2771 rows, die (0 0 214.92 162.27), core (2.16 2.16 212.76 160.11),
     macro SIZE 214.92 BY 162.27 and UNITS 1000 equal
   check-abstract-case: the comparison failed on the moved pin in the LEF and the DEF, as it must

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit 8548ea1 with an empty ``HOME`` and a copy of the locked files beside
it gave "22 passed, 0 failed" in 16 minutes 12 seconds, with this run and the release run on the machine.
Commit 8548ea1 differs from 03040ad only in a run record. After this run, the same gave "22 passed, 0
failed" in 9 minutes 41 seconds on commit 2cdc91f, which adds this record and the README, with nothing else
on the machine. No step was left out.
