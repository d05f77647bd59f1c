ci-08: CI with the held-sequence boundary stated for any take pattern
====================================================================

``.ci/run`` ran alone in a fresh clone of 5803dca with an empty ``HOME`` (``env -i`` with ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` alone). Its 33 steps are those of runs/ci-07. Commit 5803dca
changes the interface, plan, design review and README text of the held-sequence boundary and comments in
revision 5's bench patch, so ``rev5-function-checks`` applies the regenerated bench patch and runs sign-off's
bench check on it.

.. code-block:: text

   signoff run signoff/alkaid_rob_compact_rev5.toml --only lock,design,bench --out build/function_rev5 -j 8
   N/A   lock         (no locked files beside the clone, so nothing was compared)
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 108 s
   ...
   ci: timed-annotation-case passed
   33 passed, 0 failed
   ci exit 0 after 1284 s

The clone has no locked files beside it, so sign-off's lock check had nothing to compare and reads N/A in every
step. The run took 21 minutes 24 seconds, and the build folder held 3.9 GB at the end.
