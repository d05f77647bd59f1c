ci-05: CI with revision 5's checks and flow
===========================================

``.ci/run`` ran in fresh clones with an empty ``HOME`` (``env -i`` with ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` alone), beside the ``make signoff`` of runs/signoff-13. The steps now include
revision 5's lock, design and bench checks (``rev5-function-checks``) and its flow through global placement
with the early sign-off and the floorplan check (``compact5-place``, ``compact5-early``,
``compact5-check-floorplan``), 33 in all.

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Time
   * - 5faf4ef
     - 32 passed, 1 failed: ``compact5-check-floorplan``, utilization 70.8% not within 5% of 65%
     - 28 min 45 s
   * - 9df93f2
     - 33 passed, 0 failed
     - 18 min 53 s

The failure was revision 5's placed utilization against the compact layout's target. The floorplan check
now takes revision 5's own target of 70% (commit c126365, doc/plan.rst, Revision 5, Outline), and the check
was run again on the same placed layout, where it passed, before the second run. Both times are beside
sign-off runs of eight threads and more, so they read longer than CI alone would take. The build folder of the
second run held 4.0 GB at the end, against the 4 GB of free disk that ``.ci/run`` asks for before it starts.

.. code-block:: text

   ci: compact5-check-floorplan
     utilization 70.8% of 27407 um2
   FAIL utilization
     utilization 70.8% is not within 5.0% of 65.0%
   ...
   33 passed, 0 failed
