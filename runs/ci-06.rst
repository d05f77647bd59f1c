ci-06: CI at release 1.9
========================

``.ci/run`` ran in a fresh clone of e568cdb with an empty ``HOME`` (``env -i`` with ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` alone), beside the ``--record`` sign-off of runs/signoff-14. Its 33 steps are
those of runs/ci-05. ``rev5-function-checks`` runs sign-off's bench check with ``test=ports``, which now ends
with the eight lists of orders in step, and ``compact5-check-floorplan`` holds revision 5's placed layout to
the compact layout's 65%.

.. code-block:: text

   ci: compact5-check-floorplan passed
   ...
   33 passed, 0 failed
   ci exit 0 after 1605 s

The 26 minutes 45 seconds ran beside a sign-off of four threads, so they read longer than CI alone would
take. The build folder held 3.9 GB at the end.
