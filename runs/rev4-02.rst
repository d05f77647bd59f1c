rev4-02: sign-off of revision 4 on the compact layout
====================================================

``signoff run signoff/alkaid_rob_compact_rev4.toml --out build/compact/so_rev4_03 -j 4 --record`` ran in the
working build at commit 987503d, on the revision 4 layout that ``make compact-rev4-layout
compact-rev4-database`` made from release 1.5's compact DEF (225cc490...4d37cb3e, rebuilt byte for byte in
this build from a wiped ``build/``). The revision 4 DEF is 4b91a90e...c9302b. The run took 35 minutes 42
seconds on four threads, with bench runs of the simulator beside it, and wrote the figures of
``alkaid_rob_compact_rev4`` into ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 14 (all): rob_csr.v:178: u_csr.write_counter[0] stuck at 1 ...
           note: survivor 27 (all): rob_lane.v:92: u_lane_0.kept_valid[1] stuck at 0 ...
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS alkaid_rob_compact_rev4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change on the ports, base layers, clock tree, pins, pin order, outline and each
held layer from V4 to Pad. The goals gave 0 cells added, removed, moved and resized, and 18 nets rerouted
against the plan's ceiling of 25 (doc/plan.rst, Revision 4).

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, TT, FF (func)
     - +160.2 ps, +289.8 ps, +355.9 ps
   * - hold at SS, TT, FF (func)
     - +26.5 ps, +18.1 ps, +10.6 ps
   * - static drop, VDD and VSS (estimate)
     - 1.69%, 1.44%
   * - power at TT on ``test=workload`` (estimate)
     - 118.7 mW
   * - wire length
     - 478,153 um
   * - equivalence with the synthesized netlist
     - 370 outputs, 15,845 registers and 1,596 macro inputs proved equal
   * - bench, gate-level runs (untimed)
     - 12 runs pass; 12 runs on the synthesized and 12 on the routed netlist pass from four start states
   * - line and branch coverage
     - 463 of 463, 254 of 254
   * - mutants caught
     - 28 of 30 (all), 20 of 20 (control)

The two surviving mutants are the same two as on every layout since release 1.2, and ``make
compact-rev4-mutant-proofs`` proved both equivalent on revision 4's RTL (runs/rev4-01). No bench run can
kill them. The draw holds no mutant of the bridge's ``acknowledge`` line, so the mutant check says nothing
about the fix itself, which ``make both-resets`` and ``make model-bridge-revision3`` show instead
(runs/rev4-tests).

The run's bench is revision 4's, whose ``test=reg_reset`` ends with the both-resets sweeps, and the
gate-level runs of ``test=reg_reset`` ran them on both netlists without delays. The static drop and the
power are estimates on the SRAMs' typical-only views.
