ci-03: CI with revision 4's checks
==================================

CI gained one step for revision 4, ``rev4-function-checks``: the patched copy of revision 4's sources
(``make rev4-source``) and sign-off's lock, design and bench checks of ``alkaid_rob_compact_rev4`` on it,
with its 12 bench runs.

``.ci/run`` in a fresh clone of commit bd689ad with an empty ``HOME`` (``env -i`` with ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` alone), on 2026-12-22, while the clean clone's ``make
signoff NUM_CORES=8`` of runs/signoff-11 built release 1.1's layout beside it:

=========  ==============================  ================  ===============================================
Commit     Result                          Time              Beside it
=========  ==============================  ================  ===============================================
bd689ad    27 passed, 0 failed (exit 0)    15 min 35 s       the clean clone's ``make signoff`` (8 threads)
=========  ==============================  ================  ===============================================

.. code-block:: text

   ci: 117 GB free, 4 GB needed
   ci: rev4-function-checks
   rev4: applying eco/rev4.patch
   rev4: applying eco/rev4_tb.patch
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 64 s
   SIGNOFF PARTIAL alkaid_rob_compact_rev4 (not signed off): 3 passed; not run: coverage, mutants, ...
   ci: rev4-function-checks passed
   ...
   ci: compact-check-floorplan passed
   27 passed, 0 failed

(lines of the log, shortened.) Its ``build/`` held 2.5 GB at the end (``du -sh``), as in runs/ci-02. CI
was not run with
nothing beside it after revision 4's step was added. Beside a sign-off of eight threads it stays inside the
20-minute aim, about 3 minutes longer than runs/ci-02's 12 minutes 23 seconds beside the release run.
