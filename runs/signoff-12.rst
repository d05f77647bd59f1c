signoff-12: make signoff of seven layouts and revision 4's timed runs from a clean clone
=========================================================================================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit 517de8f (release 1.7) on 2026-12-22, with an
empty build folder and an empty ``HOME`` (``env -i`` with ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` alone), and the locked files in place for the lock check. It built and signed off the seven
layouts as in runs/signoff-11, and after revision 4's sign-off ran ``make timed-sim-compact_rev4``. The whole
run took 2 hours 31 minutes (9,060 s) and ended with exit 0. CI of runs/ci-04 ran beside it for its first 16
minutes. A first clean clone, of d3cf189, was stopped after 23 minutes for the runner's connection count.

.. code-block:: text

   SIGNOFF PASS alkaid_rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_900_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alkaid_rob_compact_rev4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   timed runs: netlist: 203729 connections from a driver to a load on 62198 nets
   timed runs: 10 of 16 as expected
   signoff: timed-sim-compact_rev4 missed, listed in signoff/pending

Every own check of the seven layouts passed, each broken case failing as it must, and the timed runs are the
one own check that missed, as ``signoff/pending`` lists. Sign-off reads that row as the project's own. The
report of each of the six layouts whose ``report.json`` was read (all but revision 4, whose log gives its
verdict) counts 28 of 30 mutants caught, release 1.1 among them, as in runs/signoff-11.

Routed DEFs
-----------

Each equals runs/signoff-11's in full:

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 in this run
   * - release 1.1
     - 1f245133df88...e14f7519
   * - revision 2
     - b1f2f7a595c6...3cfa2d34
   * - 900 MHz grade
     - 17666b759b4b...04c48842
   * - revision 3 at 800 MHz
     - a21620cccb11...19dd3765
   * - revision 3 at 900 MHz
     - 714e1bcf7c56...0bc51f93
   * - compact layout
     - 225cc490dcec...4d37cb3e
   * - revision 4 on the compact layout
     - 4b91a90eb768...1dc9302b

Timed runs of revision 4
------------------------

The 16 runs gave the verdicts of runs/gls-01, run by run: at SS the workload, ``test=errors`` from 0.313 ns
and the scan shift pass, and ``test=errors`` from 0.869 ns, both ingress runs, ``test=core_reset`` and
``test=reg_reset`` fail; at FF every run passes but ``test=reg_reset``. The timed step, sign-off's parasitics
run included, took about 17 minutes at the end of the run, on 12 threads.
