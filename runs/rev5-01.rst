rev5-01: revision 5 laid out in the compact outline
===================================================

Revision 5 (commit 9df93f2) was built from synthesis with the compact layout's settings by ``make
compact5-final compact5-views`` in the clean clone of runs/signoff-13, and the same build in the working build
gave the same routed DEF (983b89e7...765194cd). The figures below are the stage reports', our own checks' and
sign-off's on that layout.

Synthesis and placement
-----------------------

Synthesis gave 58,372 cells, 18,890 of them registers, with an estimated 3 ps to spare at 1,250 ps, against
49,168 cells for revision 3 in the same settings. The table's 2,304 flip-flops, its 128 clock gates and the
two 128-to-1 selections, with the seventh entry of each of the 16 slot write queues, make the difference.
Synthesis leaves the 18 data nets of the table, each with 128 loads, to the layout to buffer. Placement
filled the core to 70.8%, over the compact layout's 65% within 5%, so the floorplan check now holds revision
5 to 70% (doc/plan.rst, Revision 5, Outline).

A first build put the ``scan_en`` port buffer in at the scan swap. The repairs before routing took it out again
and left one scan flip-flop's SE pin on the port net, so sign-off's port buffer rule failed on that layout. The
routing preparation now puts the buffer in once those repairs are done, and the routed netlist has the port
driving ``scan_en_port_buffer10982`` alone.

.. list-table:: Stages (stage reports, SS and FF with extracted parasitics after routing)
   :header-rows: 1

   * - Figure
     - Global route
     - Final
   * - setup WNS at SS
     - +157.0 ps
     - +182.3 ps
   * - hold WNS at SS, FF
     -
     - +26.5 ps, +10.5 ps
   * - edges short of tracks
     - 0
     -
   * - cells
     -
     - 70,210
   * - utilization
     -
     - 72.5%
   * - SLVT share
     -
     - 1.2%

The hold repair after routing read 4.1 ps at FF and 5.5 ps at SS before it ran, changed 302 cells and routed
589 nets again.

Sign-off and own checks
-----------------------

.. code-block:: text

   SIGNOFF FAIL alkaid_rob_compact_rev5 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
           error run: runs/signoff.csv has no row for alkaid_rob_compact_rev5: run once with --record, and commit it
   figures: ... synth_cells=58350 die_area_um2=28870 core_area_um2=27407 cell_area_um2=11995 power_mw=120.21
            setup_slack_ns=0.17805 hold_slack_ns=0.010143 timed_endpoints=79159 ...

Every check passed but the record of the figures, which a new configuration lacks until a run with
``--record`` writes it (runs/signoff-13 gives that run). Sign-off read setup +178.1 ps at SS, hold +25.8 ps at
SS and +10.1 ps at FF, in shift mode setup +1,209.6 ps at SS and hold +10.1 ps at FF, a drop of 1.69% and
120.2 mW at TT on the workload. The frozen check held the outline, pins and pin order to the compact layout's
DEF. Mutants: 28 of 30 caught, with two survivors:

.. code-block:: text

   survivor 5 (all): build/rev5/src/rtl/rob_expected.v:32: u_core_reset.reset stuck at 0 in 'reset | (write & (address == g))', in the logic of u_expected.group[68].u_gate.enable
   survivor 15 (all): build/rev5/src/rtl/rob_csr.v:178: u_csr.write_counter[0] stuck at 1 in ...

The second is the counter gate mutant that survives on every layout and is proved to change no output
(runs/mutants-01). The first is new: group 68's clock gate without the core reset in its enable. The
clearing after a core reset writes every entry through the same gate, so the reset term looks redundant, but
no proof or test was made for it, and it stands open.

Own checks, all passed: the floorplan check at 70%, the yield rules (0, 0, 0), clock insertion 275.6 ps and
skew 33.3 ps at SS, the SLVT share (830 of 70,210 cells), 942 spare cells, the four-state reset check, the scan
shift of 8 chains of 18,884 flip-flops, the port slack in both modes, the scan description, the views'
read-back and timing model comparison, the abstract against the compact layout's (1,608 pins, same places,
edges and order), the equivalence of the routed netlist with revision 5's RTL, and the outputs' fall after a
reset at 413.2 ps after ``core_rst_n`` and 222.9 ps after ``reg_rst_n``, each with its broken case.

What was not run
----------------

No timed simulation of revision 5. The models of ``make model`` do not hold the window check. The mutant of
``rob_expected``'s gate enable has neither a proof nor a test.
