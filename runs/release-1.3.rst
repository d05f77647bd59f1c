release-1.3: the release bars on the 900 MHz grade
===================================================

``signoff run signoff/alkaid_rob_900.toml --release --out build/g900/signoff_release -j 4`` ran in the
working build at commit 201eda1, on the grade's layout of runs/grade-03, while the clean-clone run of
runs/signoff-07 built and signed off the three layouts beside it. It took 47 minutes and 13 seconds and
exited 1. At a release nothing may be open, so the four checks that tb/pending keeps open fail:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        45 of 45 items passed
   FAIL  bench        15 of 16 items passed
           fail run/test=errors: BENCH FAIL, after: test errors, seed 1, core_clk period 1.111 ns
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=errors: fails from seed1, seed2, seed3, ones
           fail final/test=errors: fails from seed1, seed2, seed3, ones
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   figures: ... power_mw=133.4 period_ns=1.111 setup_slack_ns=0.079984 hold_slack_ns=0.010273 ...
   SIGNOFF FAIL alkaid_rob_900 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
     not applicable: antenna, rebuilt, levels, faults

Coverage and mutants fail because run ``test=errors`` does not pass unmutated at the grade's period. Every
other check passed, and the record's figures matched the rows that runs/grade-03 wrote. The grade is
therefore released from this routed layout without being signed off (doc/releases.rst, Release 1.3). The cause is in
the locked bench and not in the design: its concurrency sweeps compare offsets counted from ``reg_clk``
falling edges, which at 4.5 ``core_clk`` cycles a ``reg_clk`` cycle fall at two phases of ``core_clk``, and
the same RTL passes the run at 1.25 ns and at 1.0 ns.

The grade's DEF that the clean clone of runs/signoff-07 built is byte for byte the one that this run read
(SHA-256 17666b75...).
