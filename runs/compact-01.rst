compact-01: revision 3 in the compact outline, first run
========================================================

This run built revision 3 at 800 MHz from synthesis to GDS in the compact outline under build/compact
(``make compact-final NUM_CORES=8``), with the settings of ``flow/config_compact.mk`` as committed except
the spare grid, which was 5 by 4 (``SPARE_COLUMNS = 5``, ``SPARE_ROWS = 4``). The core is 191.16 x 143.37 um
(3,540 sites by 531 rows) in a die of 195.48 x 147.69 um (28,870.4 um²). Macro places, pin order, the power
grid, the tree settings and the repair margins are release 1.1's, with the pin spans fitted to the shorter
edges (doc/plan.rst, Compact ou  ine).

Synthesis gave 49,190 cells, 15,845 of them registers, and its own estimate met the clock with 2 ps to
spare. The synthesis step is the same as revision 3's on release 1.2's layout, with the same settings.

Stages
------

The figures are the flow's own stage reports (``flow/report_place.tcl`` and ``flow/report_stage.tcl``),
with estimated parasitics up to global routing and extracted ones after.

===============================  ============  ============  ===========  ============  ============
Figure                           global place  detail place  clock tree   global route  final
===============================  ============  ============  ===========  ============  ============
setup WNS at SS                  +112.2 ps     +126.1 ps     +111.1 ps    +153.4 ps     +161.8 ps
setup TNS at SS                  0             0             0            0             0
hold WNS at SS                   +11.0 ps      +11.0 ps      +29.4 ps     +29.4 ps      +29.1 ps
hold WNS at FF                                               +10.9 ps     +11.6 ps      +11.5 ps
cells                            55,474        56,156        60,041       60,403        60,577
cell area                        9,758.4 um²   9,830.7 um²   10,225.8     10,259.6      10,272.6 um²
utilization                      63.7%         63.9%         65.4%        65.5%         65.5%
SLVT share                       0.8%          0.8%          0.8%         1.0%          1.0%
overflow edges (derated)         12            12                         13
edges short of tracks                                                     0
router violations                                                                       0
===============================  ============  ============  ===========  ============  ============

The placer's lowest feasible density was 0.7006 against the setting of 0.72, and timing-driven placement
grew its cell area by 3.09%. The hold ECO read 6.7 ps at FF and 13.8 ps at SS before its repair, changed 185
cells and routed 368 nets again  ithout a vio  tion. The t   e has 265.   ps of insert  n delay an
skew at SS on the final layout with extracted parasitics (``scripts/clock_report.tcl``), with 139.7 to
182.7 ps from the port to the 105 clock gate inputs and 58.6 to 108.2 ps from a gate to its flip-flops. The
layout holds 2,152 port delay cells and 1,594 hold buffers, against 1,935 and 1,522 on release 1.4's
layout at 800 MHz.

``make compact-check-floorplan`` passed every group (63.9% of 27,407 um², eight chains of 1,979 and 1,980
flip-flops), the early sign-off on the placed DEF passed its five checks, and the yield report on the final
DEF found no violation, with 764 reserved M7 tracks and 104 trunk nets with a shape below M6 farther than
0.064 um from their pins.

Spare reach
-----------

The spare report failed:

.. code-block:: text

   spare report: 642 cells in 20 clusters, 69.5 um2, 1.06% of 60577 standard cells
   spare report: every one of 59935 standard cells within 65.7 um of a cluster (limit 55 um), farthest u_slot_bank_0.queue[2].entry_address[3][4]$_DFFE_PP_
     u_slot_bank_0.queue[2].entry_address[3][4]$_DFFE_PP_ stands 65.7 um from the nearest cluster, over 55 um (42 rows hold such a cell)
   spare report: FAIL: 1 problems

Nine of the twenty grid centres fall on the slot block, and their clusters move out of it, so the cells in
the channels of the north slot row are left far from every cluster. The fix, in the next run, is release
1.1's 6 by 5 grid, whose cells on the compact core are 31.86 x 28.67 um (runs/compact-02).

Channels
--------

The cells whose centres lie in each channel's rows on the final DEF, without the padding, against the same
count on release 1.1's layout:

===========================================  ============  ==============  ===================
Channel                                      rows          cells, compact  cells, release 1.1
===========================================  ============  ==============  ===================
slot pair pin channels, 8                    253.0 um²     161 to 170 um²  94 to 125 um²
between the slot rows                        188.0 um²     108 um²
between the two context SRAMs of a lane, 2   78.2 um²      45 um²
context SRAMs to the slot block, 2           257.8 um²     153 to 162 um²
between the group SRAMs                      194.3 um²     125 um²
western strip                                9,390.7 um²   5,026 um²
southern strip                               6,262.9 um²   3,513 um²
===========================================  ============  ==============  ===================

Of the project's own checks, the floorplan, yield, clock, SLVT, four-state reset and scan shift checks
passed on this layout before the spare report failed, and the rest were not run. A sign-off run with
``--record`` was started on it and stopped before it ended, once the spare grid had to change, so none of its
figures are kept.
