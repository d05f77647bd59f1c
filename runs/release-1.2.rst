release-1.2: the release bars on the revision 2 layout
======================================================

``signoff run signoff/alkaid_rob_eco.toml --release --out build/signoff_rev2_release -j 4`` ran in the
working build at commit db0823a, on the revision 2 layout of runs/rev2-01, while the clean-clone run of
runs/signoff-06 built and signed off release 1.1 beside it. It took 44 minutes and 23 seconds and exited 0.
At a release nothing may be open and no extra bench counts; the project has neither a pending list nor an
extra bench.

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  frozen       18 of 18 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS alkaid_rob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record's figures matched those that runs/signoff-rev2-01 wrote, and every other check passed as it did
there. Rebuilt, levels and faults have nothing to judge in this configuration, and ASAP7 has no antenna
rules. The revision 2 DEF that the clean clone of runs/signoff-06 built is byte for byte the one that this
run read, and so are the edit list and the release 1.1 DEF under it. The two GDS files differ only in the
time stamps of their records, and KLayout's layout comparison found no difference between them.
