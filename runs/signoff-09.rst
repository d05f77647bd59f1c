signoff-09: make signoff of five layouts from a clean clone of the release 1.4 commit
=====================================================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit 04ca64c, with an empty build folder and an empty
``HOME`` (``env -i`` with ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` alone). It built release
1.1 from synthesis to GDS and its views, wrote the patched copies of revisions 2 and 3, and ran two makes
side by side. The first signed off release 1.1 and ran its own checks, then made the revision 2 layout and
signed it off and checked it while revision 3 was made on it, signed off and checked beside it. The second
built the 900 MHz grade from synthesis to GDS and its views, signed it off and checked it while the grade's
revision 3 was made on it, signed off and checked beside it. The whole run took 1 hour 26 minutes 39
seconds and exited 0, with no own check failed. CI ran beside it for its first 12 minutes. The release runs
of runs/release-1.4 ran beside it from its 51st minute; the first start of the 800 MHz one was killed by the
kernel's out-of-memory killer after 3 minutes 39 seconds, with four sign-off runs on the machine, and it was
started again at the 76th minute.

.. code-block:: text

   SIGNOFF PASS alkaid_rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_900_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults

tb/pending and signoff/pending hold no row. The record check compared every layout's figures with
``runs/signoff.csv``, and every figure matched.

.. list-table:: Sign-off figures and mutants
   :header-rows: 1

   * - Layout
     - Setup at SS
     - Hold at SS, FF
     - Nets rerouted
     - Mutants
   * - release 1.1
     - +134.9 ps
     - +27.9 ps, +10.8 ps
     -
     - 49 caught, 1 survivor, 1 set aside by sign-off's rule and redrawn, of 51
   * - revision 2
     - +134.0 ps
     - +27.9 ps, +10.8 ps
     - 77
     - 48 of 50 caught
   * - revision 3 at 800 MHz
     - +136.4 ps
     - +27.9 ps, +10.8 ps
     - 32
     - 48 of 50 caught
   * - 900 MHz grade
     - +80.0 ps
     - +27.2 ps, +10.3 ps
     -
     - 48 of 50 caught
   * - revision 3 at 900 MHz
     - +79.0 ps
     - +27.2 ps, +10.3 ps
     - 34
     - 48 of 50 caught

The survivors are the counter-gate and lane mutants, which ``make mutant-proofs``, ``make eco-mutant-proofs``
and ``make rev3-mutant-proofs`` prove equivalent; on release 1.1 sign-off set the lane mutant aside by its
rule (it changes only a memory's idle pins, unused reads or order of words) and drew another. This version
of the sign-off command drew 50 mutants a layout, where runs/signoff-08 had 30.

Rebuilt layouts
---------------

.. list-table:: SHA-256 of the routed DEFs
   :header-rows: 1

   * - Layout
     - This run
     - Before
   * - release 1.1, ``build/final/alkaid_rob.def``
     - 1f245133df88...e14f7519
     - release 1.3.1 (runs/signoff-08), the same
   * - revision 2, ``build/rev2/final/alkaid_rob.def``
     - b1f2f7a595c6...3cfa2d34
     - release 1.3.1, the same
   * - 900 MHz grade, ``build/g900/final/alkaid_rob.def``
     - 17666b759b4b...04c48842
     - release 1.3.1, the same
   * - revision 3 at 800 MHz, ``build/rev3/final/alkaid_rob.def``
     - a21620cccb11...19dd3765
     - the working build of runs/rev3-01, the same
   * - revision 3 at 900 MHz, ``build/g900/rev3/final/alkaid_rob.def``
     - 714e1bcf7c56...0bc51f93
     - the working build of runs/rev3-01, the same

Revision 2's hash was corrected on 2026-12-22 from an ending of 0cfa2d34 to 3cfa2d34, the file's own,
because the record had mistyped it. Its first twelve digits are unchanged.

Own checks
----------

Every own check passed on all five layouts; the failures in the log are those of the broken cases, each of
which failed as it must. On revision 3 at 800 MHz:

.. code-block:: text

   find_patch: the edited layout agrees with the new netlist at every point on random patterns
   Verdict: EQUIVALENT (exit 0)               (the equivalence checker, rev3-equivalence)
   rev3-mutant-proofs: the counter-gate proofs EQUIVALENT, their broken case NOT-EQUIVALENT, as it must;
     the lane proofs passed
   new paths: worst setup slack at slow 279.5 ps, hold at slow 90.1 ps, setup at fast 772.3 ps, hold at fast 43.4 ps
   rev3-new-paths-case: the report failed on hold at FF, as it must
   yield report: no violation of the three yield rules
   clock report: insertion delay and skew of core_clk within their limits
   slvt share: 61019 cells, 3165 LVT, 57334 RVT, 520 SLVT; within 28%
   spare report: PASS
   xcheck: PASS: 650 samples of in_ready, out_valid and csr_ack, none unknown, on build/rev3/final/flow/6_final.v
   scan shift: PASS: 8 chains, 15830 flip-flops, on build/rev3/final/flow/6_final.v
   PASS: no arc of the models is more than 5.0 ps optimistic, and every port class is timed
   port slack: PASS: every port class has a path in func and shift at SS and FF and no slack is negative
   scan description check: PASS: 8 chains, 15830 cells, on build/rev3/views/alkaid_rob.v
   abstract compare: pass, 1608 pins, 2771 rows, die (0 0 214.92 162.27), core (2.16 2.16 212.76 160.11),
     macro SIZE 214.92 BY 162.27 and UNITS 1000 equal

On revision 3 at 900 MHz the same checks passed, with the grade's 15,839 flip-flops on the chains and new
paths of setup +300.2 ps and hold +66.6 ps at FF.

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit 04ca64c with an empty ``HOME`` and a copy of the locked files beside
it gave "23 passed, 0 failed" in 11 minutes 45 seconds, with this run on the machine. The new step is
``rev3-function-checks``. No step was left out. After this run, the same gave "23 passed, 0 failed" in 9
minutes 59 seconds on commit c333c6d, which adds the records and the README, with nothing else on the
machine.
