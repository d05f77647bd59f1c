signoff-15: revision 5 with the held-sequence rule signed off from a clean clone
================================================================================

A clean clone of the repository at 3d0ee92, on a new build folder, built the compact layout and release 1.9's
layout of revision 5, whose DEF came out 45f9ef02...0236f8d8 as in runs/signoff-14. Brought to d23616c, it
built the new revision 5 from synthesis (runs/rev5-03), and at bc7dc93 ``make compact5-signoff
SIGNOFF_ARGS=--record`` was started. Both runs took their environment from the working shell, not from
``env -i``.

The stopped first run
---------------------

The first run was stopped in its first minutes. Revision 5's sign-off makes the compact layout's views, the
reference of its frozen and abstract checks, in a make of the compact layout, and that make inherited the
``SCAN_ENABLE_BUFFER`` that revision 5's grade exports. The compact layout's route stamp changed, and the
route was run again with a ``scan_en`` buffer that release 1.5's layout does not have:

.. code-block:: text

   stamp: inputs of route changed
   route prepare: scan_en buffered at its port by BUFx4_ASAP7_75t_L

The run was stopped. The rebuilt compact DEF (4e233a65...c4a4e0) has the same PINS section as release 1.5's
and three more lines for the buffer. Commit e428c1a makes those views without the variable. ``make
compact-views`` then gave release 1.5's DEF 225cc490...4d37cb3e again, and the sign-off was started anew at
e428c1a, whose layout inputs equal bc7dc93's. The same inheritance can have reached the compact layout in
the builds of runs/signoff-13 and runs/signoff-14, whose compact DEF was not compared after revision 5's
sign-off. The outline and pins that those runs compared are the same either way.

Verdict
-------

.. code-block:: text

   N/A   lock         (no locked files beside the clone, so nothing was compared)
   ...
   PASS  mutants      2 of 2 items passed, 3132 s
   PASS  gatesim      24 of 24 items passed, 3185 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS alkaid_rob_compact_rev5: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The clone has no locked files beside it, so the lock check had nothing to compare. In the working checkout at
e428c1a, whose signoff/ equals the clone's, ``signoff run signoff/alkaid_rob_compact_rev5.toml --only lock``
gave ``PASS lock 2 of 2 items passed``. With ``--record`` the run wrote 17 rows for revision 5 to
``runs/signoff.csv``, which commit a434146 holds, and compared none. The whole run, with every own check,
took about 1 hour 40 minutes on 6 threads beside CI (runs/ci-07). Every own check passed and every broken case
failed (runs/rev5-03). ``make rev5-mutant-proofs``, added to the own checks by a434146, ran in the clone at
that commit after the sign-off, and ``make compact5-final`` there reran no stage.

The seven older layouts were not signed off again. Their verdicts are those of runs/signoff-13.
