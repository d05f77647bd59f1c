signoff-03: make signoff from a clean clone of the release commit
==================================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit 6160743, with an empty build folder and an
empty ``HOME`` (``env -i`` with ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` alone), from
synthesis to GDS and the hand-off views, then through the whole sign-off with ``-j 4`` and every own check.
It took 47 minutes and 27 seconds and exited 0. The commit carries the closure of the hold repair, the
clock ports on M7, the clock report's split, the mutant tests and proofs, the layout picture and the views.
The record was compared with ``runs/signoff.csv`` of signoff-02, and every figure matched.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS alkaid_rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lock, design, structure, crossings, lvs, equiv, rtl, bench, coverage, gatesim, size, placement, macros,
grid, power, ir, electrical, parasitics, corners, constrained, exceptions and sdc passed as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of both modes at SS, TT and FF
     - +150.9 ps (func, SS)
   * - hold slack at SS and FF, both modes
     - +30.2 ps and +11.6 ps
   * - ``core_clk`` latency and skew, sign-off's figures over flip-flops
     - 246.0 ps and 33.7 ps
   * - power in the workload run (typical)
     - 118.6 mW, of which 102.2 mW macros (estimate)
   * - static IR drop
     - 10.85 mV, 1.55% (estimate)
   * - DRC markers beyond a stock block's, router violations
     - 0 and 0
   * - mutants caught
     - 28 of 30 over all modules, 20 of 20 in control logic
   * - lines and branches covered
     - 100% and 100%
   * - synthesized cells, placed cells with buffers
     - 49,184 and 59,391
   * - cell area, utilization
     - 9,991.4 um², 53.7%

Own checks
----------

.. code-block:: text

   check_floorplan: all groups passed
   yield report: no violation of the three yield rules
   clock report: insertion delay and skew of core_clk within their limits
   slvt share: within 28%
   xcheck: PASS: 650 samples of in_ready, out_valid and csr_ack, none unknown, on .../6_final.v
   scan shift: PASS: 8 chains, 15830 flip-flops, on .../6_final.v
   views-check: every view was read back without a fault
   check-lef-pins-case: the check failed on the moved pin and the pin on the wrong layer, as it must

The clock report gave 269.7 ps of insertion and 35.5 ps of skew over the 15,752 flip-flop and 22 macro
clock pins, and the SLVT share was 0.8%, as in signoff-02.

What was not checked
--------------------

- Gate-level simulation ran without delays, as sign-off's does. No timed simulation was run.
- The SRAM timing, power and drop figures are estimates on typical-only views.
- The GDS view was not read back against the abstract, and there is no shift-mode timing model.
