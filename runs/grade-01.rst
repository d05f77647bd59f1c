grade-01: the 900 MHz grade with the release's flow settings
============================================================

This run built revision 2 at a ``core_clk`` period of 1111 ps from synthesis to GDS under build/g900
(``make grade-final NUM_CORES=8``, commit 759bf33), with the flow settings of release 1.1 unchanged except
the constraints, to measure where the grade stands before any setting is changed for it. The floorplan,
pins, macro places, power grid, clock tree settings, repair margins, placement density and spare cells are
those of release 1.1.

Synthesis and placement
-----------------------

Synthesis at 1111 ps gave 49,178 cells, 15,845 of them registers, 9 more than release 1.1. Its own
estimate with wires, tree and port buffers missed the clock by 35 ps, on the path from the core reset
synchronizer to ``in4_ready``. That estimate counts the reset fan-out unbuffered, and the placed design met
the period with room, with 1.7% SLVT cells.

Stages
------

===============================  ============  ===============  ============  ===============
Figure                           global place  clock tree       global route  final
===============================  ============  ===============  ============  ===============
parasitics                       estimated     estimated        estimated     extracted
setup WNS at SS                  +62.7 ps      +14.3 ps         +27.4 ps      +39.3 ps
setup TNS at SS                  0             0                0             0
hold WNS at SS                   +20.2 ps      +27.6 ps         +27.6 ps      +27.4 ps
hold WNS at FF                                 +10.1 ps         +10.3 ps      +10.8 ps
core_clk insertion / skew at SS                266.3 / 24.3 ps                258.7 / 23.7 ps
cells                            55,514        59,708           60,510        60,733
SLVT share                       1.7%          1.2%             0.9%          0.9%
utilization                      52.6%         53.9%            54.1%         54.1%
edges short of tracks                                           0
router violations                                                             0
===============================  ============  ===============  ============  ===============

Global routing left 14 gcell edges over the router's derated capacity and none short of tracks, so the
run went on to detailed routing, which ended with no violation. The hold ECO on the extracted layout read
+9.8 ps at FF before its repair and added or changed 244 cells. The stage figures are the flow's own
report (``flow/report_stage.tcl``).

Worst paths
-----------

``make grade-paths`` (``flow/report_paths.tcl``) on the final layout with its extracted parasitics, against
the same report on release 1.1 at 1250 ps:

=======================================  ===========  ===========  ==========
Budget class (setup at SS)               release 1.1  release 1.1  grade-01
                                         at 1250 ps   less 139 ps  at 1111 ps
=======================================  ===========  ===========  ==========
ingress input to FIFO register           +131.8 ps    -7.2 ps      +43.9 ps
register to ``in<N>_ready``              +174.3 ps    +35.3 ps     +85.8 ps
``out_ready`` to register                +282.4 ps    +143.4 ps    +180.1 ps
register to ``out_valid``, ``out_desc``  +204.7 ps    +65.7 ps     +141.1 ps
slot SRAM read to register               +702.5 ps    +563.5 ps    +488.9 ps
context update into its SRAM             +163.1 ps    +24.1 ps     +135.8 ps
group update into its SRAM               +151.6 ps    +12.6 ps     +72.1 ps
release byte count                       +228.0 ps    +89.0 ps     +87.8 ps
=======================================  ===========  ===========  ==========

The worst path runs from ``in12_valid`` through the port buffer, the FIFO's push and pop decode and the
count update into ``u_fifo_12.count[2]``: 299 ps of logic and wire after the 650 ps of input delay, with
48 ps lost to the derates between the late mean arrival that the input delay counts from (257.7 ps) and the
early capture clock (209.4 ps). The path passes no hold delay cell, where release 1.1's worst path, from
``in13_valid``, had one on its port net. The port hold step put 1,899 delay cells on 1,155 input ports
(1,935 in release 1.1). The group update, the context update and the ingress paths, which the budget showed short
or nearly short at 1111 ps, were repaired by synthesis at the tighter period and by the flow's repair,
which turned them from 7.2 ps short and 12.6 and 24.1 ps in hand into 43.9, 72.1 and 135.8 ps in hand with
no change of settings and no more SLVT cells.

Diagnosis and next step
-----------------------

The release's settings close the grade at the flow's report with 39 ps of setup margin at SS and the
release's hold margins. The next run adds the two base-layer changes of the grade, the buffers at the
``scan_in`` pins and the spare mix near the register block, and is judged by a whole sign-off.
