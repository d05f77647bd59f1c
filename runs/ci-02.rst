ci-02: CI with the compact layout's steps
=========================================

CI gained three steps for the compact layout: its synthesis through global placement with the flow checks
(``compact-place``), the early sign-off on the placed DEF (``compact-early``) and the floorplan check with
the compact outline's own targets (``compact-check-floorplan``).

``.ci/run`` in a fresh clone with an empty ``HOME``:

=========  ==============================  ================  ===============================================
Commit     Result                          Time              Beside it
=========  ==============================  ================  ===============================================
ff4344a    26 passed, 0 failed (exit 0)    12 min 14 s       the compact layout's sign-off and own checks
173c409    26 passed, 0 failed (exit 0)    12 min 23 s       the compact layout's release run
7ddc0f2    26 passed, 0 failed (exit 0)    12 min 9 s        nothing
=========  ==============================  ================  ===============================================

The last two runs printed "ci: 69 GB free, 4 GB needed", and their ``build/`` held 2.5 GB at the end
(``du -sh``), against 1.8 GB before the compact steps; the 4 GB asked for by ``.ci/run`` still covers it.
With nothing beside it CI took 12 minutes 9 seconds, about 2 minutes more than before the compact steps,
inside the 20-minute aim.
