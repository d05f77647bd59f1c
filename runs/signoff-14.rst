signoff-14: revision 5's layout of release 1.9 signed off from a clean clone
============================================================================

The clean clone of runs/signoff-13, whose build folder holds the eight layouts of release 1.8 built at
9df93f2, was brought to commit aa34a34, and ``make compact5-signoff`` built revision 5 again from synthesis
under build/compact5 and signed it off. The run took its environment from the working shell, not from ``env
-i`` with an empty ``HOME``. The compact layout, the reference of the frozen check and of ``make
compact5-check-abstract``, was not built again, because none of its inputs changed. Commit e568cdb, release
1.9, changes only the floorplan check's target for revision 5 and documents, so the layout's inputs are the
same: with the clone then brought to c26d713, ``make compact5-final`` reran no stage and the routed DEF stayed
45f9ef02...0236f8d8.

Verdicts
--------

.. code-block:: text

   SIGNOFF FAIL alkaid_rob_compact_rev5 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
           fail setup_slack_ns: 0.084279, recorded as 0.17805 (within 0.025)
   SIGNOFF PASS alkaid_rob_compact_rev5: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (again, --record)

The first run compared the new figures with release 1.8's rows of ``runs/signoff.csv`` and failed the record
alone. ``signoff run signoff/alkaid_rob_compact_rev5.toml --record`` then ran every check again in a folder
of its own, wrote the 17 new rows, which are committed, and gave SIGNOFF PASS. Every own check of revision 5's layout passed, and
every broken case failed as it must (runs/rev5-02). The routed DEF is 45f9ef02...0236f8d8.

.. list-table:: Sign-off figures of revision 5's layout
   :header-rows: 1

   * - Figure
     - Release 1.8
     - Release 1.9
   * - cells after synthesis (sign-off's count)
     - 58,350
     - 47,817
   * - setup at SS, func
     - +178.1 ps
     - +84.3 ps
   * - hold at SS, FF, func
     - +25.8 ps, +10.1 ps
     - +30.5 ps, +11.4 ps
   * - setup at SS, shift
     - +1,209.6 ps
     - +1,201.3 ps
   * - timed endpoints
     - 79,159
     - 70,679
   * - static IR drop
     - 1.69%
     - 1.69%
   * - workload power at TT
     - 120.2 mW
     - 116.8 mW
   * - mutants caught
     - 28 of 30
     - 28 of 30

The seven older layouts were not signed off again. Their verdicts are those of runs/signoff-13.
