signoff-02: whole sign-off of the closure layout, recorded
==========================================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in the working build of commit 1644aae, whose layout
is the one of runs/hold-02: clock ports on M7, chains stitched again after the tree, port delay cells, hold
repaired at 10 ps and then on the extracted routed layout by the ECO stage. The final stage ran again
because the clock report script had changed, and the layout it wrote is the same. The run took 44 minutes
with ``-j 4``. It wrote ``runs/signoff.csv``, because the cell area moved by more than 2% from signoff-01,
so its figures were recorded and not compared.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS alkaid_rob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, design, structure, crossings, lvs, equiv, rtl, bench, coverage, gatesim, size, placement, macros,
grid, electrical, parasitics, corners, constrained, exceptions and sdc passed as well. The goals now hold
the frozen die area, 34,875.1 um², inside its bounds.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - Figure in ``runs/signoff.csv``
     - signoff-01
     - signoff-02
     - Change
   * - ``cell_area_um2``
     - 12,054.6
     - 9,991.4
     - -17.1%
   * - ``setup_slack_ns``
     - 0.166906
     - 0.150879
     - -16.0 ps, 1.3% of the period
   * - ``hold_slack_ns``
     - 0.014456
     - 0.011637
     - -2.8 ps, 0.2% of the period
   * - ``power_mw``
     - 119.275
     - 118.582
     - -0.6%
   * - ``wire_length_um``
     - 514,943
     - 521,817
     - +1.3%

The other twelve recorded figures did not change. The cell area fell because the hold repair put in 3,607
buffers and delay cells where signoff-01 had 27,727 buffers (runs/hold-02), and the placed cells fell from
83,871 to 59,391. The worst setup path is still an ingress valid bit into its FIFO's count (``in11_valid``
to ``u_fifo_11.count[2]``), which now carries one hold buffer of the repair after global routing, and the
wires grew with the chains stitched again after the tree. Only the cell area moved by more than the record's 2%.

Power and drop
--------------

The workload run gives 118.6 mW at the typical corner, of which 102.2 mW is the SRAMs'. That macro figure
is the sum of two parts. The kit's SRAM views state an internal power for each access, which at the
workload's activity comes to 63.2 mW for the 22 macros (36.6 mW for the sixteen slot SRAMs and 26.6 mW for
the six register files, in ``power/instances.tsv`` of signoff-01, this run's within 0.1 mW). Sign-off then
adds the specification's full-load figures to each instance, 1.5 mW for each slot SRAM and 2.5 mW for each
register file, 39 mW in all. The static drop analysis takes the same 118.6 mW, so it rests on both parts,
not on the specification's 39 mW alone, and is on the safe side by the Liberty part. It read 10.85 mV, 1.55%
of the supply, on ``VDD``. Both figures are estimates, since the SRAM views are typical only.

Standard cells took 16.3 mW, against 17.0 mW in signoff-01.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Target
   * - ``scripts/check_floorplan``
     - all groups pass
     - 50% starting utilization, 4:3
   * - ``scripts/yield_report``
     - 0, 0 and 0 violations over 168 clock trunk nets, 32,430 padded cells and 840 reserved M7 tracks
     - zero of each
   * - ``scripts/clock_report.tcl``, ``core_clk`` at SS, extracted, 15,752 flip-flop and 22 macro clock pins
     - 269.7 ps insertion, 35.5 ps skew
     - at most 350 ps and 80 ps
   * - ``scripts/slvt_share``
     - 0.8% (457 of 59,391 cells)
     - at most 28%
   * - ``scripts/xcheck``, routed netlist
     - 650 samples of the ready, valid and acknowledge outputs, none unknown
     -
   * - ``scripts/scan_shift``, routed netlist
     - 8 chains, 15,830 flip-flops, lengths and inversion right
     -

The clock report also splits the insertion at the clock gates: 154.3 to 207.1 ps from the port to the gates'
clock inputs, against the plan's 230 ps, and 54.1 to 109.6 ps from there to the gated flip-flops, which is
9.6 ps over the plan's 100 ps. The total stays inside the specification's 350 ps. doc/plan.rst gives the
cause.

What was not checked
--------------------

- The hand-off views' read-back (``make views-check``) was not yet part of ``make signoff`` in this run. It
  passed on this layout when run by hand.
- Gate-level simulation ran without delays, as sign-off's does. No timed simulation was run.
- The SRAM timing, power and drop figures are estimates on typical-only views.
