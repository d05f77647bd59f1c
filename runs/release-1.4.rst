release-1.4: the release bars on both revision 3 layouts
========================================================

``signoff run signoff/alkaid_rob_900_rev3.toml --release --out build/g900/release14_rev3 -j 4`` and
``signoff run signoff/alkaid_rob_rev3.toml --release --out build/release14_rev3 -j 4`` ran in the working
build at commit 07215a7, whose sources, layouts and scripts are those of commit 04ca64c (it changes the
interface specification alone), with the README being edited beside them. They ran on the revision 3
layouts of runs/rev3-01, whose DEFs the clean clone of runs/signoff-09 rebuilt byte for byte
(a21620cc...19dd3765 and 714e1bcf...0bc51f93), while that run went on.

.. code-block:: text

   900 MHz grade, revision 3 (32 min 42 s, exit 0)
   PASS  frozen       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 14 (all): rob_csr.v:178: u_csr.write_counter[0] stuck at 1 ...
           note: survivor 27 (all): rob_lane.v:92: u_lane_0.kept_valid[1] stuck at 0 ...
   PASS  goals        10 of 10 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS alkaid_rob_900_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults

   800 MHz, revision 3 (29 min 48 s, exit 0)
   PASS  frozen       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 14 (all): rob_csr.v:178: u_csr.write_counter[0] stuck at 1 ...
           note: survivor 27 (all): rob_lane.v:92: u_lane_0.kept_valid[1] stuck at 0 ...
   PASS  goals        10 of 10 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS alkaid_rob_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every check that applies passed on both, tb/pending and signoff/pending hold no row, and the record's figures
matched runs/signoff.csv. The mutant runs caught 48 of 50 on each; the survivors are the counter-gate and
lane mutants, which ``make rev3-mutant-proofs`` proves equivalent on revision 3's RTL.

The first start of the 800 MHz run was killed by the kernel's out-of-memory killer after 3 minutes 39
seconds, with the two clean-clone sign-off runs and the grade's release run on the machine (47 GB). It was
started again once the clean clone's sign-off runs had ended; the run above is that second one.
