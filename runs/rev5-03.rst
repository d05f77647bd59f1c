rev5-03: revision 5 with the held-sequence rule, laid out in the compact outline
================================================================================

Revision 5 at commit d23616c adds the held-sequence rule: each group's window bitmap joins its expected
sequence in the group window table (``rob_expected``, 26 flip-flops a group), and a lane drops a fragment
that would open a packet on a sequence that its group holds. ``make compact5-final`` built it from synthesis
in the working build on 8 threads, and again in a clean clone at d23616c on 6 threads, with release 1.5's
outline, pins and order frozen. Both gave the routed DEF b93cb487...c7ee1c4bb, and the clean clone kept it
at bc7dc93, whose bench change reaches no stage of the layout. The same clone first rebuilt release 1.9's
layout at 3d0ee92 and got its DEF 45f9ef02...0236f8d8 again. The figures below are the stage reports' and
sign-off's on that layout (runs/signoff-15).

Synthesis and placement
-----------------------

Synthesis gave 50,066 cells, 17,804 of them registers, against 47,839 and 16,778 for release 1.9. The 1,024
new table flip-flops and the two lanes' 8-bit selections make the difference. Its estimate left 1.8 ps at
1,250 ps, from the fragment's sequence in stage B through the window check to the context write. Placement
filled the core to 67.0%, within the floorplan check's 5% of the compact layout's 65%, with setup +107.2 ps
after the repairs.

.. list-table:: Stages (stage reports, SS and FF with extracted parasitics after routing)
   :header-rows: 1

   * - Figure
     - Global route
     - Final
   * - setup WNS at SS
     - +124.3 ps
     - +139.7 ps
   * - hold WNS at SS, FF
     - +30.0 ps, +10.2 ps
     - +30.8 ps, +11.3 ps
   * - overflow edges, edges short of tracks
     - 26, 0
     -
   * - cells
     - 61,623
     - 61,800
   * - utilization
     - 68.6%
     - 68.7%
   * - SLVT share
     - 2.0%
     - 2.0%

The global route left 15 edges on M6 one track over the adjusted capacity, all with free tracks, near the
group SRAMs (111.7, 20 to 31 um), against one such edge for release 1.9. The detailed router cleared its
violations in four passes (475, 6, 1, 0), and the yield report counts no violation of the three rules. The
worst setup path at SS runs from ``in7_valid`` to ``u_fifo_7.count[2]``. The new path into ``check_held``,
through the 128-to-1 and 8-to-1 selections, has 188.5 ps to spare on lane 1 and 236.1 ps on lane 0
(doc/design_review.rst, Held-sequence rule review).

Sign-off and own checks
-----------------------

.. code-block:: text

   SIGNOFF PASS alkaid_rob_compact_rev5: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=50044 die_area_um2=28870 core_area_um2=27407 cell_area_um2=10954 power_mw=117.17
            setup_slack_ns=0.14177 hold_slack_ns=0.010971 timed_endpoints=74783 ...
   PASS  mutants      2 of 2 items passed
           note: survivor 5 (all): ... rob_expected.v:35: u_core_reset.reset stuck at 0 in 'reset | (write & (address == g))' ...
           note: survivor 15 (all): ... rob_csr.v:178: u_csr.write_counter[0] stuck at 1 ...
           note: survivor 28 (all): ... rob_lane.v:100: u_lane_0.kept_valid[1] stuck at 0 in '~kept_valid[1]' ...

Sign-off read setup +141.8 ps at SS, hold +30.5 ps at SS and +11.0 ps at FF, in shift mode setup +1,138.4 ps
at SS, 74,783 timed endpoints, a drop of 1.69% (VDD) and 1.44% (VSS), and 117.2 mW at TT on the workload,
with 27 of 30 mutants caught (90%, at least 85). Survivor 28 is the lane mutant and survivor 15 the counter
gate mutant that the project proves to change no output (runs/mutants-01), and ``make rev5-mutant-proofs``
now proves both on revision 5's sources, each with its broken case told apart. Survivor 5, group 68's clock
gate without the core reset in its enable, survives as in release 1.9 with neither a proof nor a test.

Every own check passed: the floorplan (67.0%), yield rules (0, 0, 0), clock (insertion 275.6 ps, skew 33.1
ps at SS), SLVT share (1,211 of 61,800 cells), 942 spare cells within 49.5 um of every cell, the unknown
check (650 samples), the scan shift of the routed netlist (8 chains, 17,798 flip-flops, chains 0 to 5 of
2,225 inverted and 6 and 7 of 2,224 not), port slack, the scan description, the views, the abstract against
the compact layout's LEF and DEF (1,608 pins in the same order), the routed netlist's equivalence, and the
outputs' fall after a reset, 500.1 ps after ``core_rst_n`` (``out_valid``) and 264.9 ps after ``reg_rst_n``
against 1 ns. Every case check failed its broken input.

.. list-table:: Release 1.9 against release 1.10 (sign-off)
   :header-rows: 1

   * - Figure
     - Release 1.9
     - Release 1.10
   * - cells after synthesis (sign-off's count)
     - 47,817
     - 50,044
   * - cells after routing, utilization
     - 59,094, 66.6%
     - 61,800, 68.7%
   * - setup at SS, func
     - +84.3 ps
     - +141.8 ps
   * - hold at SS, FF, func
     - +30.5 ps, +11.4 ps
     - +30.5 ps, +11.0 ps
   * - insertion, skew
     - 272.0 ps, 32.3 ps
     - 275.6 ps, 33.1 ps
   * - static IR drop
     - 1.69%
     - 1.69%
   * - workload power at TT
     - 116.8 mW
     - 117.2 mW
   * - mutants caught
     - 28 of 30
     - 27 of 30

What was not run
----------------

No timed simulation of this layout. The layout picture ``runs/alkaid_rob_compact_rev5_layout.png`` is this
layout's.
