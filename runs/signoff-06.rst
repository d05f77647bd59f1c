signoff-06: make signoff of both layouts from a clean clone of the release 1.2 commit
=====================================================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit db0823a, with an empty build folder and an empty
``HOME`` (``env -i`` with ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` alone). It built release
1.1 from synthesis to GDS and its hand-off views, signed it off and ran its own checks, then patched a copy
of the sources for register map revision 2, synthesized it, found and placed the patch on the spares, routed
the revision 2 layout, signed it off and ran its own checks. It took 1 hour 58 minutes 35 seconds and exited 0.
For its first 45 minutes the release run of runs/release-1.2 ran beside it in the working build. Both
records were compared with ``runs/signoff.csv``, and every figure matched.

.. code-block:: text

   SIGNOFF PASS alkaid_rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 (revision 2)
   * - setup slack at SS, worst of both modes
     - +134.9 ps
     - +134.0 ps
   * - hold slack at SS and FF, both modes
     - +27.9 ps, +10.8 ps
     - +27.9 ps, +10.8 ps
   * - frozen: cells added, removed, moved, resized; nets rerouted
     -
     - 0, 0, 0, 0; 77 (ceiling 93)
   * - workload power, static IR drop (estimates)
     - 118.9 mW, 1.55%
     - 118.9 mW, 1.55%
   * - wire length
     - 523,623 um
     - 525,362 um

The revision 2 DEF and edit list equal those of runs/rev2-01 byte for byte, and the release 1.1 DEF equals
that of the working build.

Own checks
----------

Every own check passed on both layouts. On release 1.1: the floorplan check, the yield rules (0, 0, 0, and
129 trunk nets with a shape below M6 more than one M6 pitch from their pins), clock insertion and skew, the
SLVT share (0.9%), the spare report (0 used), the four-state reset check, the scan shift, port slack, the
scan description and the views' read-back with the model comparison, and the broken cases of port slack,
scan description, LEF pins, GDS and model comparison. On revision 2:

.. code-block:: text

   find_patch: the edited layout agrees with the new netlist at every point on random patterns
   eco-edits-case: the comparison failed at the dropped register alone, as it must
   eco-layout-case: the wire comparison failed on the moved wire alone, as it must
   eco-layout-case: the rule check failed on the moved wire, as it must
   eco-layout-case: the via check failed on the GDS streamed from another folder, as it must
   counter: exit 0 against the unchanged RTL, as due
   lane: equivalent, as due
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   new paths: worst setup slack at slow 322.3 ps
   new paths: worst hold slack at fast 25.2 ps
   rev2-new-paths-case: the report failed on hold at FF, as it must
   yield report: no violation of the three yield rules
   clock_trunk_nets_below_m6_beyond_0.064_um 129
   clock report: insertion delay and skew of core_clk within their limits
   spare report: 42 spares used, list in build/rev2/final/spares.rpt
   xcheck: PASS: 650 samples of in_ready, out_valid and csr_ack, none unknown, on build/rev2/final/flow/6_final.v
   scan shift: PASS: 8 chains, 15830 flip-flops, on build/rev2/final/flow/6_final.v
   port slack: PASS: every port class has a path in func and shift at SS and FF and no slack is negative
   scan description check: PASS: 8 chains, 15830 cells, on build/rev2/views/alkaid_rob.v
