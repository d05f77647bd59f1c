ci-04: CI with the timed simulation's annotation count
=======================================================

CI gained two steps for the timed simulation. ``timed-annotation-placed`` writes the SS delay file of the
placed compact layout, with its wires estimated from the placement, puts the synchronizers' first stages on
their cell copies, starts the scan bench on it and stops it once the file is read, and fails unless every cell
with timing arcs is annotated and every line is applied. ``timed-annotation-case`` renames one instance in a
copy of that file (``tests/cases/sdf_instance_renamed.sed``), and the count must fail.

``.ci/run`` in fresh clones with an empty ``HOME`` (``env -i`` with ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` alone), on 2026-12-22, each while a clean clone's ``make signoff NUM_CORES=8`` built release
1.1's layout beside it. The first clean clone, of d3cf189, was stopped after 23 minutes for the runner's
connection count of 517de8f; the second is runs/signoff-12.

=========  ==============================  ================  ===============================================
Commit     Result                          Time              Beside it
=========  ==============================  ================  ===============================================
d3cf189    29 passed, 0 failed (exit 0)    16 min 26 s       a clean clone's ``make signoff`` (8 threads)
517de8f    29 passed, 0 failed (exit 0)    15 min 51 s       the clean clone's ``make signoff`` (8 threads)
=========  ==============================  ================  ===============================================

.. code-block:: text

   ci: timed-annotation-placed
   ss_placed_annotation               ss  pass                  1.6 s  cells 55844/55844, interconnects 199331/199331, IOPATH 1152870/1152870, checks 671394/671394
   ci: timed-annotation-placed passed
   ci: timed-annotation-case
   ss_renamed_instance                ss  failed as it must     1.7 s  cells 55843/55844, interconnects 199331/199331, IOPATH 1152869/1152870, checks 671352/671394
   ci: timed-annotation-case passed
   29 passed, 0 failed

The two steps take about 20 seconds each, most of it in writing the delay file; the case runs the first step
again as its prerequisite. ``build/`` held 3.1 GB at the end of each run (``du -sh``), 0.6 GB more than in runs/ci-03, for the two
delay files. Beside a sign-off run CI took 16 seconds and 51 seconds more than runs/ci-03's 15 minutes 35
seconds beside the same kind of run, inside the 20-minute aim. No run was made with nothing beside it. On
517de8f the placed layout's count read "199331 connections from a driver to a load on 57816 nets", equal to
its delay file's interconnects.
