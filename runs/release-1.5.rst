release-1.5: the release bars on the compact layout
===================================================

``signoff run signoff/alkaid_rob_compact.toml --release --out build/compact/release15 -j 4`` ran in the
working build at commit 173c409, whose sources, layouts and scripts are those of commit 8afc9d5 (the commits
between them change the plan and the tools' README), with the README being edited beside it. It ran on the
compact layout of runs/compact-02, whose DEF the clean clone of runs/signoff-10 rebuilt byte for byte
(225cc490...4d37cb3e). It started while that run's sign-off of the compact layout was in its last checks,
and a CI run went beside it for its last 11 minutes.

.. code-block:: text

   compact layout (28 min 19 s, exit 0)
   PASS  frozen       2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 14 (all): rob_csr.v:178: u_csr.write_counter[0] stuck at 1 ...
           note: survivor 27 (all): rob_lane.v:92: u_lane_0.kept_valid[1] stuck at 0 ...
   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS alkaid_rob_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars found nothing open: tb/pending and signoff/pending hold no row, and every figure matched
``runs/signoff.csv``.
