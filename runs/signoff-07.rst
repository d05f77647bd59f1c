signoff-07: make signoff of three layouts from a clean clone of the release 1.3 commit
======================================================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit 201eda1, with an empty build folder and an empty
``HOME`` (``env -i`` with ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` alone). It built release
1.1 from synthesis to GDS and its hand-off views, patched the copy of the sources for register map
revision 2, and then ran two makes side by side. One signed off release 1.1 and ran its own checks, then
made and signed off the revision 2 layout and ran its checks. The other built the 900 MHz grade from
synthesis to GDS and its views, signed it off and ran its own checks, and was done 1 hour 15 minutes after
the start. The whole run took 2 hours 13 minutes 24 seconds and exited 0, with no own check failed. The release run
of runs/release-1.3 ran beside it in the working build for its first 47 minutes. Every record was compared with ``runs/signoff.csv``, and every
figure matched.

.. code-block:: text

   SIGNOFF PASS alkaid_rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN alkaid_rob_900 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
     not applicable: antenna, rebuilt, levels, faults

The grade is open on run ``test=errors`` of the locked bench alone (tb/pending): the bench, coverage and
mutant checks stop on it, and the gate-level check fails it on both netlists and passes the other 22 items.

Rebuilt layouts
---------------

.. list-table:: SHA-256 of the routed DEFs
   :header-rows: 1

   * - Layout
     - This run
     - Release 1.2 (runs/signoff-06, commit db0823a)
   * - release 1.1, ``build/final/alkaid_rob.def``
     - 1f245133df88...e14f7519
     - the same
   * - revision 2, ``build/rev2/final/alkaid_rob.def``
     - b1f2f7a595c6...3cfa2d34
     - the same
   * - 900 MHz grade, ``build/g900/final/alkaid_rob.def``
     - 17666b759b4b...04c48842
     - new; the same as the working build's of runs/grade-03 and runs/release-1.3

Revision 2's hash was corrected on 2026-12-22 from an ending of 0cfa2d34 to 3cfa2d34, the file's own,
because the record had mistyped it. Its first twelve digits are unchanged.

The layouts of releases 1.1 and 1.2 are byte for byte those of release 1.2, although the scan stitching and
spare cell scripts that they share with the grade gained settings for it: unset, those settings leave the
scripts' work unchanged.

Own checks
----------

Every own check passed on all three layouts. On release 1.1 they are those of runs/signoff-06. On revision
2 the edit check and its case, the layout case, the mutant proofs, the equivalence proof, the new-path
timing (setup +322.3 ps at SS, hold +25.2 ps at FF) and its case, and the release's checks on the revision
2 layout passed as in runs/signoff-06. On the grade:

.. code-block:: text

   check_floorplan: all groups passed
   yield report: no violation of the three yield rules
   clock report: insertion delay and skew of core_clk within their limits
   slvt share: within 28%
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

``.ci/run`` in a fresh clone with an empty ``HOME`` and a copy of the locked files beside it gave "22 passed,
0 failed" in 14 minutes 34 seconds on commit 080e9d5, after this run. It gave the same in 18 minutes 24
seconds on commit 43abc06, with three sign-off runs sharing the machine, and in 13 minutes 20 seconds on
commit 1f2c404. Both ran the grade's synthesis through
global placement with the flow checks, its equivalence proof, its early sign-off on the placed DEF and its
floorplan check, and the ingress opening bench with its case. No step was left out.
