signoff-rev2-01: sign-off of the revision 2 layout, with the record written
===========================================================================

``signoff run signoff/alkaid_rob_eco.toml --out build/signoff_rev2 -j 4 --record`` ran on the layout of
runs/rev2-01 (commit 857dfe8, working build) and took 44 minutes. It wrote the first record of the revision
2 configuration into ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        10 of 10 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS alkaid_rob_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Lock, placement, size, structure, grid, design, lvs, crossings, parasitics, electrical, corners, power,
macros, routing, ir, exceptions, clocks, constrained, sdc and gatesim passed as well. Equivalence compared
the routed netlist, spare flip-flops included, with the resynthesized patched RTL in functional mode and
left no point undecided.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-05)
     - Revision 2
   * - setup slack at SS, worst of both modes
     - +134.9 ps
     - +134.0 ps (``in13_valid`` to ``u_fifo_13.count[2]``)
   * - hold slack at SS and FF, both modes
     - +27.9 ps, +10.8 ps
     - +27.9 ps, +10.8 ps
   * - ``core_clk`` latency and skew, sign-off's figures over flip-flops
     - 254.1 ps, 21.2 ps
     - 254.1 ps, 21.2 ps
   * - static IR drop, workload power (estimates)
     - 1.55%, 118.9 mW
     - 1.55%, 118.9 mW
   * - wire length, router violations, DRC markers beyond a stock block's
     - 523,623 um, 0, 0
     - 525,362 um, 0, 0
   * - cells added, removed, moved, resized; nets rerouted
     -
     - 0, 0, 0, 0; 77 (ceiling 93)
   * - mutants caught, lines and branches covered
     - 28 of 30, 100%, 100%
     - 28 of 30, 100%, 100%

The setup figure moved by 0.9 ps on an ingress path that the change does not touch. The mutant draw fell on
the two mutants of release 1.1 again, and ``make eco-mutant-proofs`` proves both equivalent on the patched
RTL.
