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
=========  ==============================  ================  ===============================================

The second run printed "ci: 69 GB free, 4 GB needed", and its ``build/`` held 2.5 GB at the end
(``du -sh``), against 1.8 GB before the compact steps; the 4 GB asked for by ``.ci/run`` still covers it.
Neither run had the machine to itself, so the time alone was not measured; both stay inside the 20-minute
aim.
