release-1.3.1: the release bars on the 900 MHz grade
=====================================================

``signoff run signoff/alkaid_rob_900.toml --release --out build/signoff_release131 -j 4`` ran in the working
build with the sources of commit 03040ad, on the grade's routed layout of runs/grade-03 (DEF SHA-256
17666b75...04c48842, the one that release 1.3 released and that the clean clone of runs/signoff-08 rebuilt),
while that clean-clone run went on beside it. It took 50 minutes and 22 seconds and exited 0:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 14 (all): rob_csr.v:178: u_csr.write_counter[0] stuck at 1 ...
           note: survivor 27 (all): rob_lane.v:92: u_lane_0.kept_valid[1] stuck at 0 ...
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   figures: ... power_mw=133.4 period_ns=1.111 setup_slack_ns=0.079984 hold_slack_ns=0.010273 ...
   SIGNOFF PASS alkaid_rob_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every one of the 30 checks that apply passed, tb/pending and signoff/pending hold no row, and the record's
figures matched runs/signoff.csv. The mutant run caught 28 of 30 (93.3%); the two survivors are the
counter-gate and lane mutants of releases 1.1 and 1.2, which ``make eco-mutant-proofs`` proves equivalent on
the RTL that the grade shares.

An earlier run of the same command at commit 5880b74, before the register-port reset rule was judged as a
bound above four times, also read SIGNOFF PASS with 30 checks, but its mutant run caught 27 of 30: the
third survivor, the register bridge dropping a request in flight during a register-port reset, is killed
at 1.111 ns since commit 03040ad (runs/bench-01). That run is not the release's.
