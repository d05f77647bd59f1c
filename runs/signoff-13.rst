signoff-13: the eight layouts signed off with the new shift constraints, from a clean clone
===========================================================================================

``make signoff NUM_CORES=8`` started at 06:50 on 2026-12-23 in a fresh clone of commit 5faf4ef, with an empty
build folder and an empty ``HOME`` (``env -i`` with ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``
alone), and the locked files in place for the lock check. CI of runs/ci-05 ran beside it.

How the run went
----------------

The run did not finish as one make. At 07:57 and 08:25 the clone was moved to commits 09615d5 and 9df93f2,
which change the floorplan check's target for revision 5, ``signoff/pending``, the routing preparation's
``scan_en`` buffer (which acts only on revision 5's settings) and documents. At 08:15 the run's top-level make
was stopped by a ``pkill`` aimed at a revision 5 sign-off in the working build, whose pattern also matched the
clean run's command line. By then release 1.1 with its own checks, revision 2's and revision 3's sign-offs,
revision 3's own checks, the grade, its revision 3 and the compact layout had been built, and their sign-offs
finished as orphaned children. The rest was run by hand in the same clone, each with the same ``env -i``:
revision 2's own checks, ``make compact-rev4-signoff``, ``make compact5-final compact5-views`` and then ``make
compact5-signoff``, and the sign-offs of the grade and its revision 3 again after the pending list had lost
their two rows. Revision 4's timed runs were not run again.

The six routed DEFs of releases 1.1 to 1.5 equal those of runs/signoff-12 byte for byte (1f245133...e14f7519,
b1f2f7a5...3cfa2d34, a21620cc...19dd3765, 17666b75...04c48842, 714e1bcf...0bc51f93, 225cc490...4d37cb3e).
Revision 4's routed DEF equals it too (4b91a90e...1dc9302b), and revision 5's new one is 983b89e7...765194cd,
the same as a build of it in the working build.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN alkaid_rob (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN alkaid_rob_eco (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN alkaid_rob_rev3 (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL alkaid_rob_900 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults
           fail pending/port_buffers: nothing fails under the pending row alkaid_rob_900:electrical:port_buffers: remove the row
   SIGNOFF PASS alkaid_rob_900: 30 passed; not applicable: antenna, rebuilt, levels, faults          (again, at 09615d5)
   SIGNOFF PASS alkaid_rob_900_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults     (again, at 09615d5)
   SIGNOFF OPEN alkaid_rob_compact (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN alkaid_rob_compact_rev4 (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL alkaid_rob_compact_rev5 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
           error run: runs/signoff.csv has no row for alkaid_rob_compact_rev5: run once with --record, and commit it
   SIGNOFF PASS alkaid_rob_compact_rev5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (again, --record)


Revision 5's first run failed only because a new configuration has no row in ``runs/signoff.csv``. The run
with ``--record`` wrote its 17 rows, which are committed, and gave SIGNOFF PASS.

The open item on five layouts is sign-off's port buffer rule on ``scan_en`` in shift mode (runs/shift-01),
listed in ``signoff/pending``. The grade's port drives one inverter alone, so its two rows were wrong, and
the grade and its revision 3 pass everything once they are gone.

.. list-table:: Sign-off's figures with the new shift constraints (ps; the released layouts' equal their earlier runs)
   :header-rows: 1

   * - Layout
     - Setup SS
     - Hold SS, FF
     - Shift setup SS, FF
     - Shift hold SS, FF
     - Timed endpoints
   * - release 1.1
     - 134.9
     - 27.9, 10.8
     - 1,137.2, 1,195.4
     - 27.9, 10.8
     - 66,559
   * - revision 2
     - 134.0
     - 27.9, 10.8
     - 1,137.5, 1,195.5
     - 27.9, 10.8
     - 66,577
   * - revision 3, 800 MHz
     - 136.4
     - 27.9, 10.8
     - 1,137.5, 1,195.5
     - 27.9, 10.8
     - 66,577
   * - 900 MHz grade
     - 80.0
     - 27.2, 10.3
     - 1,062.3, 1,086.2
     - 27.2, 10.3
     - 66,595
   * - revision 3, grade
     - 79.0
     - 27.2, 10.3
     - 1,062.3, 1,086.2
     - 27.2, 10.3
     - 66,595
   * - compact
     - 160.2
     - 26.5, 10.6
     - 1,106.4, 1,180.8
     - 26.5, 10.6
     - 66,595
   * - revision 4, compact
     - 160.2
     - 26.5, 10.6
     - 1,106.4, 1,180.8
     - 26.5, 10.6
     - 66,595
   * - revision 5, compact
     - 178.1
     - 25.8, 10.1
     - 1,209.6, 1,230.8
     - 25.8, 10.1
     - 79,159

Own checks
----------

Every own check of release 1.1, revision 2, revision 3 (both layouts), the grade and the compact layout
passed, ``make reset-fall`` among them, with the figures of runs/reset-01. Revision 4's own checks passed, and so did every own check of revision 5's layout (runs/rev5-01), with the
outputs falling at most 413.2 ps after ``core_rst_n`` and 222.9 ps after ``reg_rst_n``, and its routed netlist
proved equivalent to revision 5's RTL.

What was not run
----------------

Revision 4's timed runs, which ``make signoff`` runs last and which ``signoff/pending`` lists, were not run
again. The run is not one make from a clean checkout: it is the same clone, completed by hand as above.
