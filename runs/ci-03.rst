ci-03: CI with revision 4's checks
==================================

CI gained one step for revision 4, ``rev4-function-checks``: the patched copy of revision 4's sources
(``make rev4-source``) and sign-off's lock, design and bench checks of ``alkaid_rob_compact_rev4`` on it,
with its 12 bench runs.

``.ci/run`` in fresh clones with an empty ``HOME`` (``env -i`` with ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` alone), on 2026-12-22. The first ran on commit bd689ad while the clean clone's ``make signoff
NUM_CORES=8`` of runs/signoff-11 built release 1.1's layout beside it, the second on commit b5a869b, whose
sources equal bd689ad's, with nothing beside it:

=========  ==============================  ================  ===============================================
Commit     Result                          Time              Beside it
=========  ==============================  ================  ===============================================
bd689ad    27 passed, 0 failed (exit 0)    15 min 35 s       the clean clone's ``make signoff`` (8 threads)
b5a869b    27 passed, 0 failed (exit 0)    14 min 36 s       nothing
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

(lines of the first run's log, shortened; the second printed "ci: 82 GB free, 4 GB needed".) Both runs'
``build/`` held 2.5 GB at the end (``du -sh``), as in runs/ci-02. With nothing beside it CI took 14 minutes
36 seconds, 2 minutes 27 seconds more than the 12 minutes 9 seconds of runs/ci-02 before revision 4's step,
inside the 20-minute aim.
