rev5-02: revision 5 with the release read hold, laid out in the compact outline
================================================================================

Revision 5 at commit aa34a34 holds a release read while a slot write queue that it reads is full, with 4
queue entries and 7 slot credits for each slot SRAM, where release 1.8 had 7 entries and no hold. ``make
compact5-signoff`` built it from synthesis in the clean clone of runs/signoff-13, whose other layouts were
built at 9df93f2 and whose compact layout, the reference of the frozen check, was not built again. The
routed DEF's SHA-256 is 45f9ef02...0236f8d8. The figures below are the stage reports', our own checks' and
sign-off's on that layout.

Synthesis and placement
-----------------------

Synthesis gave 47,839 cells, 16,778 of them registers, with an estimated 4 ps to spare at 1,250 ps, against
58,372 and 18,890 for release 1.8's revision 5. The three queue entries that the hold makes unnecessary, in
each of the 16 slot write queues, with their shift and forwarding logic, make the difference. Placement
filled the core to 65.0%, so the floorplan check holds revision 5 to the compact layout's 65% again, where it
held release 1.8's revision 5 to 70%.

.. list-table:: Stages (stage reports, SS and FF with extracted parasitics after routing)
   :header-rows: 1

   * - Figure
     - Global route
     - Final
   * - setup WNS at SS
     - +47.6 ps
     - +79.6 ps
   * - hold WNS at SS, FF
     - +29.1 ps, +11.4 ps
     - +30.8 ps, +11.5 ps
   * - overflow edges, edges short of tracks
     - 1, 0
     -
   * - cells
     - 58,767
     - 59,094
   * - utilization
     - 66.5%
     - 66.6%
   * - SLVT share
     - 0.6%
     - 0.5%

The one overflowing edge of the global route (7 wires on 6 tracks at 111.7, 31.9 um) was routed by the
detailed router with no violation. The worst setup path at SS runs in the ordering unit, from
``u_order.event_entry[11]`` to ``u_order.release_handle[4]``, as in release 1.8's layout, and not through the
new hold.

Sign-off and own checks
-----------------------

.. code-block:: text

   SIGNOFF FAIL alkaid_rob_compact_rev5 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
           fail setup_slack_ns: 0.084279, recorded as 0.17805 (within 0.025)
   figures: ... synth_cells=47817 die_area_um2=28870 core_area_um2=27407 cell_area_um2=10377 power_mw=116.82
            setup_slack_ns=0.084279 hold_slack_ns=0.011389 timed_endpoints=70679 ...

Every check passed but the record, whose figures are release 1.8's, and a run with ``--record`` then wrote
the new rows (runs/signoff-14). Sign-off read setup +84.3 ps at SS, hold +30.5 ps at SS and +11.4 ps at FF,
in shift mode setup +1,201.3 ps at SS and hold +11.4 ps at FF, 70,679 timed endpoints, a drop of 1.69% and
116.8 mW at TT on the workload. The frozen check held the outline, pins and pin order to the compact layout's
DEF. Mutants: 28 of 30 caught, with release 1.8's two survivors, 5 (group 68's clock gate without the core
reset in its enable) and 15 (the counter gate mutant proved to change no output in runs/mutants-01).

Every own check passed: the floorplan, yield rules (0, 0, 0), clock (insertion 272.0 ps, skew 32.3 ps at SS),
SLVT share (324 of 59,094 cells), 942 spare cells, the unknown check, the scan shift of the routed netlist
(8 chains, 16,772 flip-flops), port slack, the scan description, the views, the abstract against the compact
layout's LEF and DEF, the routed netlist's equivalence, and the outputs' fall after a reset, 613.7 ps after
``core_rst_n`` (``out_valid``) and 226.0 ps after ``reg_rst_n`` against 1 ns. Every case check failed its
broken input.

What was not run
----------------

No timed simulation of this layout. The working build was not compared with the clean clone's DEF for this
layout.
