release-1.6: the release bars on revision 4 of the compact layout
=================================================================

``signoff run signoff/alkaid_rob_compact_rev4.toml --release --out build/compact/release16 -j 4`` ran in the
working build at commit 4922bf0, whose sources, layouts and scripts are those of commit bd689ad (the one
commit between them adds the record runs/ci-03), with the README and the release notes being edited beside
it. The working build had been wiped, and ``make rev4-source`` and ``make compact-rev4-design
compact-rev4-layout compact-rev4-database`` rebuilt the compact layout and revision 4 on it from synthesis
in 4 minutes 46 seconds on four threads: the compact DEF came out 225cc490...4d37cb3e and revision 4's DEF
4b91a90e...c9302b, both byte for byte those of runs/rev4-02. The clean clone's ``make signoff`` of
runs/signoff-11 ran beside it on eight threads throughout.

.. code-block:: text

   revision 4 on the compact layout (33 min 0 s, exit 0)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       18 of 18 items passed, 191 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  lvs          7 of 7 items passed, 295 s
   PASS  slack        45 of 45 items passed, 738 s
   PASS  coverage     3 of 3 items passed, 971 s
   PASS  bench        16 of 16 items passed, 971 s
   PASS  routing      6 of 6 items passed, 1028 s
   PASS  ir           2 of 2 items passed, 1091 s
   PASS  gatesim      24 of 24 items passed, 1852 s
   PASS  drc          3 of 3 items passed, 1875 s
   PASS  mutants      2 of 2 items passed, 1977 s
           note: survivor 14 (all): .../build/rev4/src/rtl/rob_csr.v:178: u_csr.write_counter[0] stuck at 1 ...
           note: survivor 27 (all): .../build/rev4/src/rtl/rob_lane.v:92: u_lane_0.kept_valid[1] stuck at 0 ...
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... setup_slack_ns=0.16018 hold_slack_ns=0.01064 power_mw=118.7 wire_length_um=4.7815e+05 ...
   SIGNOFF PASS alkaid_rob_compact_rev4: 30 passed; not applicable: antenna, rebuilt, levels, faults

(the log's lines, with the other 16 passing groups left out and paths shortened.) The release bars found
nothing open: ``tb/pending`` holds no row, the repository has no ``signoff/pending``, and the record check
matched every figure with ``runs/signoff.csv``, whose rows for ``alkaid_rob_compact_rev4`` came from
runs/rev4-02. The lock check compared the project with the locked files and passed.
