signoff-10: make signoff of six layouts from a clean clone
==========================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit 8afc9d5, with an empty build folder and an empty
``HOME`` (``env -i`` with ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` alone). It built release
1.1 from synthesis to GDS and its views, wrote the patched copies of revisions 2 and 3, and ran two makes
side by side. The first signed off release 1.1 and ran its own checks, then made the revision 2 layout and
signed it off and checked it while revision 3 was made on it, signed off and checked beside it. The second
built the 900 MHz grade and its revision 3 and signed them off and checked them, and then built the compact
layout from synthesis to GDS and its views, signed it off and ran its own checks. The whole run took
1 hour 29 minutes 54 seconds and ended without an error, with no own check failed. An earlier start of the
same run on commit 861651c was stopped after 10 minutes, because that commit lacked the compact layout's
rows in ``runs/signoff.csv`` and the equivalence proof of its routed netlist.

.. code-block:: text

   SIGNOFF PASS alkaid_rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_900_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

tb/pending and signoff/pending hold no row. The record check compared every layout's figures with
``runs/signoff.csv``, the compact layout's 19 items among them, and every figure matched.

.. list-table:: Sign-off figures and mutants
   :header-rows: 1

   * - Layout
     - Setup at SS
     - Hold at SS, FF
     - Mutants caught
   * - release 1.1
     - +134.9 ps
     - +27.9 ps, +10.8 ps
     - 29 of 30
   * - revision 2
     - +134.0 ps
     - +27.9 ps, +10.8 ps
     - 28 of 30
   * - revision 3 at 800 MHz (32 nets rerouted)
     - +136.4 ps
     - +27.9 ps, +10.8 ps
     - 28 of 30
   * - 900 MHz grade
     - +80.0 ps
     - +27.2 ps, +10.3 ps
     - 28 of 30
   * - revision 3 at 900 MHz (34 nets rerouted)
     - +79.0 ps
     - +27.2 ps, +10.3 ps
     - 28 of 30
   * - compact layout
     - +160.2 ps
     - +26.5 ps, +10.6 ps
     - 28 of 30

The two survivors are the counter-gate and lane mutants that change no output (runs/mutants-01). On
release 1.1 the counter-gate mutant survives, and sign-off set the lane mutant aside by its rule and drew
another.

Routed DEFs
-----------

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 in this run
     - Before
   * - release 1.1, ``build/final/alkaid_rob.def``
     - 1f245133df88...e14f7519
     - release 1.4 (runs/signoff-09), the same
   * - revision 2, ``build/rev2/final/alkaid_rob.def``
     - b1f2f7a595c6...3cfa2d34
     - release 1.4, the same
   * - 900 MHz grade, ``build/g900/final/alkaid_rob.def``
     - 17666b759b4b...04c48842
     - release 1.4, the same
   * - revision 3 at 800 MHz, ``build/rev3/final/alkaid_rob.def``
     - a21620cccb11...19dd3765
     - release 1.4, the same
   * - revision 3 at 900 MHz, ``build/g900/rev3/final/alkaid_rob.def``
     - 714e1bcf7c56...0bc51f93
     - release 1.4, the same
   * - compact layout, ``build/compact/final/alkaid_rob.def``
     - 225cc490dcec...4d37cb3e
     - the working build of runs/compact-02 and compact-03, the same

The hashes were compared in full with the working build, whose five older DEFs are those of release 1.4.
The records of runs/signoff-07 to signoff-09 gave revision 2's hash as ending in 0cfa2d34, a slip of
copying: its first twelve digits are those above, and the working build's DEF of release 1.2, which
those runs matched, ends in 3cfa2d34. Those records were corrected on 2026-12-22.

Own checks
----------

Every own check of the six layouts passed, each broken case among them failing as it must. On the compact
layout:

.. code-block:: text

   check_floorplan: all groups passed
   yield report: no violation of the three yield rules
   clock report: insertion delay and skew of core_clk within their limits
   slvt share: within 28%
   spare report: PASS
   xcheck: PASS: 650 samples of in_ready, out_valid and csr_ack, none unknown, on build/compact/flow/results/asap7/alkaid_rob/base/6_final.v
   scan shift: PASS: 8 chains, 15839 flip-flops, on build/compact/flow/results/asap7/alkaid_rob/base/6_final.v
   port slack: PASS: every port class has a path in func and shift at SS and FF and no slack is negative (csr_addr[0], csr_addr[1] unloaded)
   scan description check: PASS: 8 chains, 15839 cells, on build/compact/views/alkaid_rob.v
   views-check: every view was read back without a fault
   abstract compare: pass, 1608 pins on the reference's edges and layers and in its order (east 322, north 100, south 592, west 592)
   check-abstract-order-case: the comparison failed on the swapped pins' order, as it must

The equivalence proof of the compact layout's routed netlist against revision 3's RTL ended equivalent, with
no compare point undecided.

Not run here: ``signoff run --release`` (runs/release-1.5) and CI (runs/ci-02).
