ci-07: CI with the held-sequence rule
=====================================

``.ci/run`` ran in a fresh clone of bc7dc93 with an empty ``HOME`` (``env -i`` with ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` alone), beside the layout and sign-off runs of runs/rev5-03 and
runs/signoff-15. Its 33 steps are those of runs/ci-06. ``rev5-function-checks`` runs sign-off's bench
check on revision 5 with the held-sequence rule, whose ``test=held`` now ends with the held-sequence cases
and the boundary sweep of ``test_stray_copy``, and ``compact5-place`` and ``compact5-check-floorplan`` take
revision 5 with its larger group window table through global placement.

.. code-block:: text

   signoff run signoff/alkaid_rob_compact_rev5.toml --only lock,design,bench --out build/function_rev5 -j 8
   N/A   lock         (no locked files beside the clone, so nothing was compared)
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 140 s
   ...
   ci: compact5-check-floorplan
     utilization 67.0% of 27407 um2
   pass utilization
   ...
   33 passed, 0 failed
   ci exit 0 after 1456 s

A second fresh clone, of 8274be8, repeated the run alone in the same way: 33 passed, 0 failed, exit 0
after 1257 s (20 minutes 57 seconds).

The clones have no locked files beside them, so sign-off's lock check had nothing to compare and reads N/A in
every step. The 24 minutes 16 seconds ran beside a sign-off of six threads. The build folder held 3.9 GB at
the end. Commits e428c1a to 8274be8 change revision 5's sign-off recipe and own checks, which CI does not run,
and documents.
